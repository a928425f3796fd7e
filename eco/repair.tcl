# Slew, capacitance, setup and hold repaired at the raised wire capacitance
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

read_db $eco_dir/1_swap.odb
read_corner_libs

# The repair estimates wires with the scaled layer RC of the kit update.
source $::env(ECO_KIT)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set reports $eco_dir/reports
file mkdir $reports
remove_fillers

# Parasitics
# Nets with wires take their extracted parasitics, and the nets that the swaps took up keep the
# estimate of their global routes. The port budgets take the mean clock arrival when the
# constraints are read, so the wires come first.
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $reports/2_repair_start.spef
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slacks swapped

set before [cell_snapshot]

# Electrical repair
release_scan_enable
repair_design -slew_margin 10 -cap_margin 5
hold_scan_enable
set after_design [cell_snapshot]
note_changes $before $after_design "electrical repair"

# Setup repair
repair_timing -setup -setup_margin 0
set after_setup [cell_snapshot]
note_changes $after_design $after_setup "setup repair"

# Hold repair, with the shift paths released as in the frozen flow
release_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
set after_hold [cell_snapshot]
note_changes $after_setup $after_hold "hold repair"

# Legalization
legalize_changed [unchanged_cells $before]
note_changes $after_hold [cell_snapshot] "legalization move"

destroy_touched_wires
global_route -end_incremental -verbose -congestion_report_file $reports/2_repair_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks repaired

write_changes $eco_dir/2_repair_changes.tsv
write_db $eco_dir/2_repair.odb
