# Banned cells out, each for allowed cells of the same function beside it
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl
source $::env(ECO_KIT)/ban_recipes.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers come out so that a split cell finds room beside its old place.
remove_fillers
set before [cell_snapshot]
global_route -start_incremental

# Swaps
# A buffer or inverter takes the strongest allowed cell of its kind in place. A complex cell
# is split into an outer and an inner cell: the outer one keeps the instance's name and
# output net, and the inner one drives the outer one's link pin through a new net.
set resized 0
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $ban_recipes $master_name]} continue
  set recipe [dict get $ban_recipes $master_name]
  if {[dict get $recipe kind] eq "resize"} {
    $inst swapMaster [$db findMaster [dict get $recipe master]]
    incr resized
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pin_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set outer [odb::dbInst_create $block [$db findMaster [dict get $recipe outer]] $name]
  set inner [odb::dbInst_create $block [$db findMaster [dict get $recipe inner]] eco_split_$name]
  set link [odb::dbNet_create $block eco_split_${name}_link]
  foreach {new old} [dict get $recipe outer_pins] {
    [$outer findITerm $new] connect [dict get $pin_nets $old]
  }
  foreach {new old} [dict get $recipe inner_pins] {
    [$inner findITerm $new] connect [dict get $pin_nets $old]
  }
  [$outer findITerm [dict get $recipe link]] connect $link
  [$inner findITerm [dict get $recipe inner_output]] connect $link
  [$outer findITerm [dict get $recipe output]] connect [dict get $pin_nets [dict get $recipe output]]
  foreach cell [list $outer $inner] {
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  incr split
}
puts "swap: $resized banned cells resized, $split split in two"
global_connect

set after_swaps [cell_snapshot]
note_changes $before $after_swaps "ban swap"

# Legalization
# Only the new cells may move. A resized cell is smaller than the one it replaces, so it
# stays where it was.
legalize_changed [unchanged_cells $before]
set legalized [cell_snapshot]
note_changes $after_swaps $legalized "legalization move"

destroy_touched_wires
global_route -end_incremental

# Detailed route of the touched nets
# The repair that follows times every net on its extracted wires, and the extraction refuses a
# net that is open, so the swapped nets are routed here. The fillers go back in first, because
# the decap cells hold M1 shapes that the router must keep clear of.
set reports $eco_dir/reports
file mkdir $reports
filler_placement $filler_cells
global_connect
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/1_swap_drc.rpt \
  -verbose 1
if {[file size $reports/1_swap_drc.rpt] > 0} {
  error "swap: routing violations left, see $reports/1_swap_drc.rpt"
}

set check [open $eco_dir/1_swap_banned.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $ban_recipes [[$inst getMaster] getName]]} {
    puts $check [$inst getName]
  }
}
close $check
if {[file size $eco_dir/1_swap_banned.txt] > 0} {
  error "swap: banned cells are left, see $eco_dir/1_swap_banned.txt"
}

write_changes $eco_dir/1_swap_changes.tsv
write_db $eco_dir/1_swap.odb
