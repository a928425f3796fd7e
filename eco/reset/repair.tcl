# Timing of the paths that the reset patch made or changed
# Only these paths may need repair, and the stage stops if one of them is under the hold margin
# or misses setup at either corner. Every other path keeps the slack of the kit update.
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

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

# Endpoints of the patch
# Every input of an added cell, and every load of a net that the patch touched
set endpoints [dict create]
set record [open $eco_dir/1_patch_changes.tsv]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name cause detail
  if {![string match "added *" $detail]} continue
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
  puts [format "patched pin %-56s setup %8s %8s  hold %8s %8s" $pin $slow_setup $fast_setup $slow_hold $fast_hold]
  foreach {slack margin} [list $slow_setup 0 $fast_setup 0 $slow_hold $hold_margin $fast_hold $hold_margin] {
    if {$slack ne "" && $slack < $margin} {
      lappend short $pin
      break
    }
  }
}
hold_scan_enable
puts "repair: [llength $short] of [dict size $endpoints] patched pins short of setup or of the hold margin of $hold_margin ps"
if {[llength $short]} {
  error "repair: the patch needs repair at [join $short {, }]"
}

write_changes $eco_dir/2_repair_changes.tsv
write_db $eco_dir/2_repair.odb
