# Fillers and the detailed route of the nets that the repair took up
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

read_db $eco_dir/2_repair.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $eco_dir/reports
file mkdir $reports

# Fillers
filler_placement $filler_cells
global_connect
check_placement

# Detailed route
# Wires that are whole stay as they are, so only the nets taken up are routed.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/3_route_drc.rpt \
  -verbose 1

# Flow checks
set faults {}
set antenna_violations [check_antennas -report_file $reports/3_route_antenna.rpt]
if {$antenna_violations} {
  lappend faults "$antenna_violations antenna violations, see $reports/3_route_antenna.rpt"
}
if {[file size $reports/3_route_drc.rpt] > 0} {
  lappend faults "routing violations left, see $reports/3_route_drc.rpt"
}

write_db $eco_dir/3_route.odb

if {[llength $faults]} {
  foreach fault $faults {
    puts "route: $fault"
  }
  error "route: [llength $faults] flow check faults"
}
