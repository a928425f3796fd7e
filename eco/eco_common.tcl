# Bookkeeping shared by the ECO stages: what changed, why, and which wires must go

set eco_dir $::env(ECO_DIR)
set block_name issue_queue

proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

# Master, place and nets of every logic cell
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Rows of instance, cause and detail for every cell added, removed, resized or moved between
# two snapshots. A cell that only gained a new net on a pin is not changed, but its nets are
# noted with the others, since their wires must be laid anew.
proc note_changes {before after cause} {
  global eco_changes eco_nets
  dict for {name cell} $after {
    lassign $cell master location orient nets
    if {![dict exists $before $name]} {
      lappend eco_changes [list $name $cause "added $master"]
      foreach net $nets {
        dict set eco_nets $net 1
      }
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient old_nets
    if {$master ne $old_master} {
      lappend eco_changes [list $name $cause "$old_master to $master"]
    } elseif {$location ne $old_location || $orient ne $old_orient} {
      lappend eco_changes [list $name $cause "moved from $old_location to $location"]
    } elseif {$nets eq $old_nets} {
      continue
    }
    foreach net [concat $old_nets $nets] {
      dict set eco_nets $net 1
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend eco_changes [list $name $cause "removed [lindex $cell 0]"]
      foreach net [lindex $cell 3] {
        dict set eco_nets $net 1
      }
    }
  }
}

# Unchanged cells are LOCKED while the new and changed ones are legalized around them.
proc legalize_changed {unchanged} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unchanged [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] unchanged cells held in place for legalization"
}

# Cells whose master and place equal the snapshot's
proc unchanged_cells {before} {
  set unchanged [dict create]
  dict for {name cell} [cell_snapshot] {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $cell 0 2]} {
      dict set unchanged $name 1
    }
  }
  return $unchanged
}

# The wires of every net that a change touched are taken up, so that the router lays them anew.
proc destroy_touched_wires {} {
  global eco_nets
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed touched nets taken up"
}

proc write_changes {path} {
  global eco_changes
  set handle [open $path w]
  puts $handle "# instance\tcause\tdetail"
  foreach row $eco_changes {
    puts $handle [join $row "\t"]
  }
  close $handle
  puts "eco: [llength $eco_changes] changed instances written to $path"
}

# Via resistance
# The kit's LEF gives the cuts none, so they take the figures of the layer RC, as sign-off does.
proc set_cut_resistance {rc_path} {
  set rc_file [open $rc_path]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc -via (V\d+) -resistance ([0-9.eE+-]+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
}

# Extracted parasitics with the kit update's rules, for every net that has wires
proc read_extracted {spef} {
  set_cut_resistance $::env(ECO_KIT)/setRC.tcl
  extract_parasitics -ext_model_file $::env(ECO_KIT)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set eco_changes {}
set eco_nets [dict create]
