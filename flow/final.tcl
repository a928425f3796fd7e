# Routed timing at both corners on extracted parasitics, and the final database
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_db $layout_dir/5_route.odb
read_corner_libs

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $layout_dir/reports
file mkdir $reports

# Final database
# Written ahead of extraction, which drops the router's patches.
proc write_final {} {
  write_db $::layout_dir/6_final.odb
  write_def $::layout_dir/6_final.def
  write_verilog $::layout_dir/6_final.v
}
write_final

# Extraction with the kit's rules
# The constraints follow, since their port budgets take the mean clock arrival as they are read.
set rules $extraction_rules
set spef $layout_dir/6_final.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slacks extracted

# Repair where the extracted timing misses
# One round on the routed database. The fillers come out, setup and hold are repaired on the
# global routes, the wires of every net on a new, resized or moved cell are taken up, and
# those nets are routed again.
set setup_slack [tcl::mathfunc::min [corner_worst_slack slow max] [corner_worst_slack fast max]]
set hold_slack [tcl::mathfunc::min [corner_worst_slack slow min] [corner_worst_slack fast min]]
if {$setup_slack < 0 || $hold_slack < 0} {
  set block [ord::get_db_block]
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  global_route -start_incremental
  estimate_parasitics -global_routing
  release_scan_enable
  repair_setup
  repair_timing -hold -hold_margin $hold_margin
  hold_scan_enable
  detailed_placement

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name cell} $cells {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex $cell 2] {
        dict set changed $net 1
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "final: [dict size $changed] nets routed again"
  global_route -end_incremental

  filler_placement $filler_cells
  global_connect
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/6_final_drc.rpt
  if {[file size $reports/6_final_drc.rpt] > 0} {
    error "final: routing violations left after the repair, see $reports/6_final_drc.rpt"
  }
  write_final
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  report_corner_slacks repaired
}

# Reports
set tree_summary [entry_array_latency]
puts "final: $tree_summary"
set handle [open $reports/6_final_clock.rpt w]
puts $handle $tree_summary
close $handle
report_design_area
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_hold_$corner.rpt
  report_clock_latency -scenes $corner >> $reports/6_final_clock.rpt
  report_clock_skew -scenes $corner >> $reports/6_final_clock.rpt
}
release_scan_enable
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_limits.rpt
hold_scan_enable

# Flow checks
set faults {}
if {[file size $reports/6_final_limits.rpt] > 0} {
  lappend faults "slew or capacitance over its limit, see $reports/6_final_limits.rpt"
}
foreach bterm [bare_ports] {
  lappend faults "port [$bterm getName] meets logic with no buffer"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "final: $fault"
  }
  error "final: [llength $faults] flow check faults"
}
