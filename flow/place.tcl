# Placement at the slow corner, with scan chains stitched after the first pass
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/sdc_check.tcl

read_db $layout_dir/2_pdn.odb
read_slow_libs

# Functional constraints
set SIGNOFF_MODE func
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density 0.60

# Scan chains by location
stitch_scan_chains
global_connect

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair at the slow corner
# Placement is where we judge the RTL, so setup is repaired here rather than left to
# the clock-tree stage.
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# Reports
set reports $layout_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt
report_design_area > $reports/3_place_area.rpt
report_wns > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt

# Flow checks
set faults {}
foreach item $::sdc_check::unmatched {
  lappend faults "constraint matches nothing: $item"
}

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/3_place_constraints.rpt
if {[file size $reports/3_place_constraints.rpt] > 0} {
  lappend faults "unconstrained or unclocked endpoints, see $reports/3_place_constraints.rpt"
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt} message]} {
    lappend faults "supply grid $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "place: $fault"
  }
  error "place: [llength $faults] flow check faults"
}
