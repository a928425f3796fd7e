# Netlist edits and patch timing shared by the functional ECOs

# The database escapes the brackets of bus bits in instance names.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: no instance $name"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# A logic cell is dead when none of its outputs reaches a load.
proc is_dead {inst} {
  if {[is_physical $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [has_loads $net]} {
      return 0
    }
  }
  expr {$outputs > 0}
}

proc dead_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_dead $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Dead logic out, until nothing more dies
# Cells that were dead before the edit stay, and so do the port buffers, which other stages
# must not change.
proc sweep_dead {dead_before} {
  set swept 0
  while {1} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getName] ni $dead_before && ![$inst isDoNotTouch] && [is_dead $inst]} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  return $swept
}

# Pins of the patch
# Every input of an added cell, and every load of a net that the patch touched
proc patch_endpoints {eco_dir} {
  set block [ord::get_db_block]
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
  return $endpoints
}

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

# Patched pins short of setup at either corner or of the hold margin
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
    puts [format "%s pin %-56s setup %8s %8s  hold %8s %8s" $stage $pin $slow_setup $fast_setup $slow_hold $fast_hold]
    foreach {slack margin} [list $slow_setup 0 $fast_setup 0 $slow_hold $hold_margin $fast_hold $hold_margin] {
      if {$slack ne "" && $slack < $margin} {
        lappend short $pin
        break
      }
    }
  }
  hold_scan_enable
  puts "$stage: [llength $short] of [dict size $endpoints] patched pins short of setup or of the hold margin of $hold_margin ps"
  return $short
}

# Wires of the touched nets laid anew, the nets noted for the repair stage, the detailed route of
# those nets and the patched database
# The repair stage times the new paths on extracted wires, so they are routed here.
proc finish_patch {} {
  global eco_dir eco_nets filler_cells
  destroy_touched_wires
  global_route -end_incremental

  set handle [open $eco_dir/1_patch_nets.txt w]
  puts $handle [join [lsort [dict keys $eco_nets]] "\n"]
  close $handle

  set reports $eco_dir/reports
  file mkdir $reports
  filler_placement $filler_cells
  global_connect
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/1_patch_drc.rpt \
    -verbose 1
  if {[file size $reports/1_patch_drc.rpt] > 0} {
    error "patch: routing violations left, see $reports/1_patch_drc.rpt"
  }

  write_changes $eco_dir/1_patch_changes.tsv
  write_db $eco_dir/1_patch.odb
}
