# Timing of the paths that the reset patch made or changed
# Only these paths may need repair, and the stage stops if one of them is under the hold margin
# or misses setup at either corner. Every other path keeps the slack of the kit update.
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl
source eco/edit_common.tcl

read_db $eco_dir/1_patch.odb
read_corner_libs
set block [ord::get_db_block]
source $::env(ECO_KIT)/setRC.tcl

set reports $eco_dir/reports
file mkdir $reports
read_extracted $reports/2_repair.spef
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slacks patched

set short [short_pins [patch_endpoints $eco_dir] patched]
if {[llength $short]} {
  error "repair: the patch needs repair at [join $short {, }]"
}

write_changes $eco_dir/2_repair_changes.tsv
write_db $eco_dir/2_repair.odb
