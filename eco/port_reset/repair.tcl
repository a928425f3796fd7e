# Slew, capacitance, setup and hold of the paths that the port patch made, at the kit update's
# wire capacitance
# Every other path keeps its slack from the base database, so a repair can only meet the new
# paths. The stage stops if a patched pin still misses setup or the hold margin at either corner.
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl
source eco/edit_common.tcl

read_db $eco_dir/1_patch.odb
read_corner_libs
set block [ord::get_db_block]
source $::env(ECO_KIT)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $eco_dir/reports
file mkdir $reports
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $reports/2_repair_start.spef
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slacks patched

# Pins and cells of the patch
set endpoints [patch_endpoints $eco_dir]
set patch_cells [dict create]
set record [open $eco_dir/1_patch_changes.tsv]
foreach line [split [read $record] "\n"] {
  lassign [split $line "\t"] name cause detail
  if {[string match "added *" $detail]} {
    dict set patch_cells $name 1
  }
}
close $record

set before [cell_snapshot]
short_pins $endpoints patched

# Only the nets and cells of the patch are open to repair
# The base database keeps hold slack under the repair margin on paths that the patch never
# touched, and repair must leave those alone, so every other signal net and logic cell is
# held for the length of the repairs.
set patch_nets [dict create]
foreach name [split [string trim [read [open $eco_dir/1_patch_nets.txt]]] "\n"] {
  dict set patch_nets $name 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[is_physical $inst] || [$inst isDoNotTouch] || [dict exists $patch_cells [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
puts "repair: [llength $held] nets and [llength $held_cells] cells held, [dict size $patch_nets] nets and [dict size $patch_cells] cells of the patch open"

# Electrical repair
release_scan_enable
repair_design -slew_margin 10 -cap_margin 5
hold_scan_enable
set after_design [cell_snapshot]
note_changes $before $after_design "electrical repair"

# Setup repair
repair_setup
set after_setup [cell_snapshot]
note_changes $after_design $after_setup "setup repair"

# Hold repair, with the shift paths released as in the frozen flow
# A cell of the patch can only take a buffer at its own pins, since its neighbours are held,
# and a repair to the margin alone left ends a fraction of a picosecond short, so it aims
# 4 ps higher.
release_scan_enable
repair_timing -hold -hold_margin [expr {$hold_margin + 4}]
hold_scan_enable
set after_hold [cell_snapshot]
note_changes $after_setup $after_hold "hold repair"

foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Legalization
legalize_changed [unchanged_cells $before]
note_changes $after_hold [cell_snapshot] "legalization move"

destroy_touched_wires
global_route -end_incremental -verbose -congestion_report_file $reports/2_repair_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks repaired
if {[llength [short_pins $endpoints repaired]]} {
  error "repair: patched pins are still short"
}

write_changes $eco_dir/2_repair_changes.tsv
write_db $eco_dir/2_repair.odb
