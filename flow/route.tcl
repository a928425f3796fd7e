# Global route with timing repair, fillers, then the detailed route
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_db $layout_dir/4_cts.odb
read_corner_libs

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The port budgets take the mean clock arrival when the constraints are read, so the wires
# are estimated first.
estimate_parasitics -placement
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $layout_dir/reports
file mkdir $reports

# Layers
# Signals and the clock tree stay on M2 to M7. M8 and M9 hold only the supply straps.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot clear.
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/5_route_congestion.rpt \
  -verbose

# Timing repair on the global routes
estimate_parasitics -global_routing
report_corner_slacks global_route
global_route -start_incremental
release_scan_enable
repair_design -slew_margin 10 -cap_margin 5
hold_scan_enable
repair_setup
release_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks global_route

# Antennas
# The kit's LEF has no antenna rules and its library no diode, so the check must find nothing.
set antenna_violations [check_antennas -report_file $reports/5_route_antenna_global.rpt]

# Fillers
# Every gap in the rows is filled, so the wells and implants run unbroken between the taps.
# The decap cells take most of the room and keep the filler count near the cell count, but
# they hold M1 shapes of their own, so they go in before the detailed route, which then keeps
# clear of them. Each gap takes cells of its neighbours' threshold voltage.
filler_placement $filler_cells
global_connect
check_placement

# Detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/5_route_drc.rpt \
  -verbose 1

# Flow checks
set faults {}
set antenna_violations [expr {$antenna_violations + [check_antennas -report_file $reports/5_route_antenna.rpt]}]
if {$antenna_violations} {
  lappend faults "$antenna_violations antenna violations, see $reports/5_route_antenna.rpt"
}
if {[file size $reports/5_route_drc.rpt] > 0} {
  lappend faults "routing violations left, see $reports/5_route_drc.rpt"
}

# Gaps left in the rows
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reached [$box xMin]
  set row_spans {}
  if {[dict exists $spans [$box yMin]]} {
    set row_spans [lsort -integer -index 0 [dict get $spans [$box yMin]]]
  }
  foreach span $row_spans {
    lassign $span left right
    if {$right <= $reached || $left >= [$box xMax]} continue
    if {$left > $reached} {
      incr gaps
    }
    set reached $right
  }
  if {$reached < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  lappend faults "$gaps gaps left in the rows after the fillers"
}

write_db $layout_dir/5_route.odb

report_design_area
if {[llength $faults]} {
  foreach fault $faults {
    puts "route: $fault"
  }
  error "route: [llength $faults] flow check faults"
}
