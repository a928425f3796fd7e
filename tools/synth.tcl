# Synthesis of issue_queue at the slow corner, run from the repository root

set file_list [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rtl/rtl.f"}]
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
set top issue_queue
set sdc_file constraints/issue_queue.sdc
set kit $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# Libraries
# LVT closes the loop and RVT serves the rest. SLVT stays out because the dont-use list is global and
# cannot be confined to the select logic.
set lib_dir $kit/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# The macro view is in ns and pF, so it comes last to leave the units of the cells in force.
read_liberty $lib_dir/fakeregfile_32x46.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/fakeregfile_32x46.lef]
flow_source $kit/setRC.tcl

# Cell choice
# The fractional drives crowd the pin tracks, SDFH flops are swapped in after the floorplan, and
# DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# A speed grade on the kit update leaves out its banned cells from the first netlist on.
if {[info exists env(UPDATED_KIT)]} {
  set handle [open $env(UPDATED_KIT)/ban_list.tsv r]
  set banned {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Za-z]\S*_ASAP7_75t_\w+)\t} $line -> cell]} {
      lappend banned $cell
    }
  }
  close $handle
  set_dont_use $banned
  puts "synthesis: [llength $banned] cells of the kit update's ban list left out"
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# Every register keeps its name and polarity, so that the sign-off netlist checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set handle [open $file_list r]
set sources {}
foreach line [split [read $handle] "\n"] {
  regsub {(//|#).*$} $line {} line
  lappend sources {*}$line
}
close $handle
if {![llength $sources]} {
  error "$file_list names no source"
}
read_rtl -top $top $sources

# Constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated by hand and sized for their loads, so they stay as written.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesis
file mkdir $out_dir/reports $out_dir/reference
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference/$top.found $out_dir/reference/$top.v

# Reports
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/limits.txt
report_results
report_checks
