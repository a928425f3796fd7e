# Slew, capacitance, setup and hold of the paths that the port patch made, at the kit update's
# wire capacitance
# Every other path keeps its slack from the base database, so a repair can only meet the new
# paths. The stage stops if a patched pin still misses setup or the hold margin at either corner.
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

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

# Endpoints of the patch
# Every input of an added cell, and every load of a net that the patch touched
set endpoints [dict create]
set patch_cells [dict create]
set record [open $eco_dir/1_patch_changes.tsv]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name cause detail
  if {![string match "added *" $detail]} continue
  dict set patch_cells $name 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set endpoints $name/[[$iterm getMTerm] getName] 1
    }
  }
}
close $record

set record [open $eco_dir/1_patch_nets.txt]
foreach name [split [string trim [read $record]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set endpoints [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
close $record

proc pin_slack {pin corner side} {
  with_output_to_variable text [list report_checks -through [get_pins $pin] -path_delay $side -scenes $corner -format slack_only]
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Shift paths count too, so scan enable is free while the pins are timed.
proc short_pins {endpoints stage} {
  global hold_margin
  release_scan_enable
  set short {}
  foreach pin [lsort [dict keys $endpoints]] {
    set slacks {}
    foreach corner {slow fast} {
      foreach side {max min} {
        lappend slacks [pin_slack $pin $corner $side]
      }
    }
    lassign $slacks slow_setup slow_hold fast_setup fast_hold
    foreach {slack margin} [list $slow_setup 0 $fast_setup 0 $slow_hold $hold_margin $fast_hold $hold_margin] {
      if {$slack ne "" && $slack < $margin} {
        lappend short $pin
        puts [format "%s pin %-56s setup %8s %8s  hold %8s %8s" $stage $pin $slow_setup $fast_setup $slow_hold $fast_hold]
        break
      }
    }
  }
  hold_scan_enable
  puts "$stage: [llength $short] of [dict size $endpoints] patched pins short of setup or of the hold margin of $hold_margin ps"
  return $short
}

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
