# One unit of the register port in generic gates, for the reset edge benches
# Arguments: top module, patched copy, file list relative to the copy, netlist to write

lassign $argv top source list netlist
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1

# The kit's cells give the clock gates, which stay cells, and the units of time.
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

set files {}
set handle [open $list]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files $source/[string trim $line]
  }
}
close $handle
read_slang -top $top {*}$files
link_design $top

# Bit-level gates, before mapping
# Enables and synchronous resets are gates in front of plain flops at this stage, so every
# bit of a register reaches its load condition through gates of its own. The dump's form
# follows its file name, so it is written as .gates.v and then renamed.
set dump [file rootname $netlist].gates.v
synthesize -dump expand=$dump -stop_after expand
file rename -force $dump $netlist
