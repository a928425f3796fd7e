# Timing of a routed database at one corner, on parasitics extracted with the kit update's rules
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

set corner $::env(ECO_CORNER)
set reports $::env(ECO_REPORTS)
file mkdir $reports

# One corner a session, as sign-off times it
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} else {
  set corner_libs $fast_libs
}
define_corners $corner
foreach lib $corner_libs {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_DB)

# Extraction with the scaled rules
read_extracted $reports/$corner.spef

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack, failing ends and paths
proc failing_ends {side} {
  llength [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}

set setup [corner_worst_slack $corner max]
set hold [corner_worst_slack $corner min]
set setup_ends [failing_ends max]
set hold_ends [failing_ends min]
puts [format "INFO timing %s setup_ps %s failing_setup_ends %d hold_ps %s failing_hold_ends %d" \
  $corner $setup $setup_ends $hold $hold_ends]
report_tns -max
report_tns -min

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${corner}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${corner}_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${corner}_hold.rpt

# Slew and capacitance, with scan enable free as the flow repairs it
release_scan_enable
report_check_types -max_slew -max_capacitance -violators > $reports/${corner}_limits.rpt
hold_scan_enable
set limit_lines 0
set limits [open $reports/${corner}_limits.rpt]
foreach line [split [read $limits] "\n"] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr limit_lines
  }
}
close $limits
puts "INFO timing $corner limit_violations $limit_lines"
