# ASAP7 views and settings shared by the layout stages

set_thread_count 4

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sram_master fakeregfile_32x46

# Views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $platform_dir/lef/$sram_master.lef

# Slow corner libraries (SS, 0.63 V, 100 C); the SRAM has a typical view only
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_master.lib

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Cells the repairs may not use
# The fractional drives crowd the pins, the scan and gate cells are placed only on purpose,
# and SLVT is left to synthesis so that its share stays where synthesis put it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Routing layers
# Signals keep within M1 to M7 and leave M1 to the cells' pins and rails, as the kit's flow
# does. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Macro keep-outs
set sram_halo 1.08
set sram_channel 12.0

# Kit as installed or as updated
# A speed grade is laid out on the kit update: its banned cells join the list above, and
# wires take its raised capacitance.
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(UPDATED_KIT)]} {
  set rc_script $::env(UPDATED_KIT)/setRC.tcl
  set extraction_rules $::env(UPDATED_KIT)/rcx_patterns.rules
  set handle [open $::env(UPDATED_KIT)/ban_list.tsv]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Za-z]\S*_ASAP7_75t_\w+)\t} $line -> cell]} {
      lappend dont_use_cells $cell
    }
  }
  close $handle
}

# Threshold voltage for setup repair
# In a grade that allows it, setup repair may move scan flops between RVT and LVT, and may take
# SLVT cells where a first pass in LVT and RVT leaves ends that miss, so that SLVT stays on the
# paths that need it. Every other step keeps to LVT and RVT, and flops are never resized
# elsewhere. The leakage at the slow corner is printed after each repair, since it sets the
# idle power ratio.
set slvt_for_setup [expr {[info exists ::env(SLVT_FOR_SETUP)] && $::env(SLVT_FOR_SETUP)}]

proc repair_setup {} {
  if {!$::slvt_for_setup} {
    repair_timing -setup -setup_margin 0
    return
  }
  unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_L}]
  repair_timing -setup -setup_margin 0
  if {[worst_slack -max] < 0} {
    puts "repair_setup: [format %.1f [worst_slack -max]] ps left in LVT and RVT, SLVT allowed for a second pass"
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [lsearch -all -inline -not -exact $::dont_use_cells *_ASAP7_75t_SL]
    unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_L}]
    repair_timing -setup -setup_margin 0
  }
  set_dont_use $::dont_use_cells
  puts "repair_setup: [format %.1f [worst_slack -max]] ps after repair, [slow_leakage_mw] mW of standard-cell leakage at the slow corner"
}

# Leakage of the standard cells at the slow corner, with the payload macros left out
proc slow_leakage_mw {} {
  if {[catch {with_output_to_variable text {report_power -corner slow}}]} {
    with_output_to_variable text {report_power}
  }
  set watts 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+" $text -> leakage]} {
      error "repair_setup: no $group row in the power report"
    }
    set watts [expr {$watts + $leakage}]
  }
  format %.3f [expr {$watts * 1000.0}]
}
