# Register port's new order of service and handshake put into a routed database
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl
source eco/edit_common.tcl

read_db $::env(PORT_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan pins are left out, so that the chain does not count as a functional load. A buffer that
# hold repair put into the chain counts as part of it.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    incr loads
    if {![scan_only $load]} {
      return 0
    }
  }
  expr {$loads > 0}
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register changes
# Synthesis of the patched RTL names the registers that it removes, adds and renames.
set removed {}
set added_registers {}
set renamed [dict create]
set record [open $::env(PORT_DIFFERENCE)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] change released patched
  switch $change {
    removed { lappend removed $released }
    added { lappend added_registers $patched }
    renamed { dict set renamed $released $patched }
    default { error "patch: synthesis made a change that this patch does not write: $line" }
  }
}
close $record

# Where the register file's last request level goes, the acknowledge takes its place in the
# serve logic, so its output takes over every load of the last request level's.
set request_last [lsearch -inline -glob $removed {u_registers.req_last$*}]

# New cells and nets take the prefix of their patch, so that a later patch on the same database
# makes no name twice, and the change records name the patch's cause.
set prefix eco_port
set cause "port handshake"
if {[info exists ::env(PORT_PREFIX)] && $::env(PORT_PREFIX) ne ""} {
  set prefix $::env(PORT_PREFIX)
}
if {[info exists ::env(PORT_CAUSE)] && $::env(PORT_CAUSE) ne ""} {
  set cause $::env(PORT_CAUSE)
}

# Cones of the patched netlist
set endpoints {}
set leaves [dict create]
set cells {}
set record [open $::env(PORT_CONES)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    endpoint { lappend endpoints [lrange $fields 1 end] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    cell { lappend cells [lrange $fields 1 end] }
  }
}
close $record
puts "patch: [llength $endpoints] endpoints, [llength $cells] cells, [dict size $leaves] leaves"

remove_fillers
set before [cell_snapshot]
set dead_before [dead_cells]
global_route -start_incremental

# Renamed registers
dict for {released patched} $renamed {
  [find_inst $released] rename $patched
}

# Serve logic on the acknowledge
if {$request_last ne ""} {
  set last [find_inst $request_last]
  set ack_output [pin_net [find_inst {u_registers.ack$_DFFE_PP_}] QN]
  set last_output [pin_net $last QN]
  set moved 0
  foreach iterm [functional_loads $last_output] {
    $iterm disconnect
    $iterm connect $ack_output
    incr moved
  }
  puts "patch: $moved loads of the last request level moved to the acknowledge"
}

# Added registers
# Each takes the site, clock, scan enable and place in the scan chain of a removed register of
# the same unit, whose scan output net it drives from then on.
foreach name $added_registers {
  set unit [lindex [split $name .] 0]
  set donor [lsearch -inline -glob $removed $unit.*]
  if {$donor eq ""} {
    error "patch: no removed register of $unit leaves its place to $name"
  }
  set removed [lsearch -all -inline -not -exact $removed $donor]
  set old [find_inst $donor]
  set location [$old getLocation]
  set orient [$old getOrient]
  set pins [dict create]
  foreach pin {CLK SE SI QN} {
    dict set pins $pin [pin_net $old $pin]
  }
  odb::dbInst_destroy $old
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
  if {$flop eq "NULL"} {
    error "patch: cannot create $name"
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  puts "patch: $name takes the place of $donor"
}

# Endpoints
# A flop's D and a clock gate's enable are cut from their old cones. An output port keeps the
# layout's port buffer, whose input is cut.
# Port buffers are kept from other stages' changes, and are released only while their input
# is cut.
set endpoint_pins {}
set untouched {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin net
  switch $kind {
    flop - gate {
      set iterm [[find_inst $name] findITerm $pin]
    }
    output {
      set bterm [$block findBTerm $name]
      set port_net [$bterm getNet]
      set buffer ""
      foreach candidate [$port_net getITerms] {
        if {[$candidate isOutputSignal]} {
          set buffer [$candidate getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "patch: the output $name has no port buffer"
      }
      set iterm [$buffer findITerm A]
      if {[$buffer isDoNotTouch]} {
        $buffer setDoNotTouch 0
        lappend untouched $buffer
      }
    }
  }
  $iterm disconnect
  lappend endpoint_pins [list $iterm $net]
}

foreach name $removed {
  [[find_inst $name] findITerm D] disconnect
}

# Dead logic out
# Port buffers stay, since the new cones take up the inputs whose old loads all go.
set swept [sweep_dead $dead_before]

# Removed registers
# Each leaves the scan chain, whose next flop takes this one's scan input. Its D is cut first,
# so that its next-state logic is swept with the old cones.
foreach name $removed {
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL"} {
    set flop [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$flop eq "NULL"} {
    puts "patch: the removed register $name drove only its old loads and was swept with them"
    continue
  }
  set output [pin_net $flop QN]
  if {[llength [functional_loads $output]]} {
    error "patch: the removed register $name still has loads"
  }
  set scan_in [pin_net $flop SI]
  foreach iterm [scan_loads $output] {
    $iterm disconnect
    $iterm connect $scan_in
  }
  odb::dbInst_destroy $flop
}
incr swept [sweep_dead $dead_before]
puts "patch: $swept cells of the old cones swept"

# Nets of the patched netlist
# A leaf is the output of a register, clock gate or macro, or an input port, whose layout has a
# port buffer in front of it.
proc leaf_net {net} {
  global leaves
  lassign [dict get $leaves $net] kind name pin
  if {$kind eq "cell"} {
    return [pin_net [find_inst $name] $pin]
  }
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [pin_net $buffer Y]
    }
  }
  return $port_net
}

set new_nets [dict create]
proc eco_net {net} {
  global leaves new_nets aliases prefix
  if {[dict exists $aliases $net]} {
    return [dict get $aliases $net]
  }
  if {[dict exists $leaves $net]} {
    return [leaf_net $net]
  }
  if {![dict exists $new_nets $net]} {
    regsub -all {[^A-Za-z0-9_]} $net _ suffix
    set created [odb::dbNet_create [ord::get_db_block] ${prefix}_net$suffix]
    if {$created eq "NULL"} {
      error "patch: cannot create the net for $net"
    }
    dict set new_nets $net $created
  }
  return [dict get $new_nets $net]
}

# Inverters already in the layout
# An inverter of the patched netlist on a leaf is left out where the layout already has one on
# that net, and its loads take the old inverter's output.
set aliases [dict create]
foreach cell $cells {
  lassign $cell name master pins
  if {![string match INV* $master]} continue
  set input ""
  set output ""
  foreach connection $pins {
    lassign [split $connection =] pin net
    if {$pin eq "A"} {
      set input $net
    } elseif {$pin eq "Y"} {
      set output $net
    }
  }
  if {![dict exists $leaves $input]} continue
  foreach iterm [[leaf_net $input] getITerms] {
    set inverter [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inverter getMaster] getName]]} {
      set inverted [[$inverter findITerm Y] getNet]
      if {$inverted ne "NULL"} {
        dict set aliases $output $inverted
        break
      }
    }
  }
}
puts "patch: [dict size $aliases] inverters of the patched netlist found in the layout"

# New cells
set added {}
foreach cell $cells {
  lassign $cell name master pins
  if {[string match INV* $master]} {
    set output [lindex [lsearch -inline -glob $pins Y=*] 0]
    if {[dict exists $aliases [string range $output 2 end]]} continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ suffix
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$suffix]
  if {$inst eq "NULL"} {
    error "patch: cannot create $name of $master"
  }
  foreach connection $pins {
    lassign [split $connection =] pin net
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added $inst
}
foreach pin $endpoint_pins {
  lassign $pin iterm net
  $iterm connect [eco_net $net]
}
foreach buffer $untouched {
  $buffer setDoNotTouch 1
}

# Hand edits of a later patch, where its cones leave logic that they do not replace
if {[info exists ::env(PORT_EXTRA_EDIT)] && $::env(PORT_EXTRA_EDIT) ne ""} {
  source $::env(PORT_EXTRA_EDIT)
}

# Starting places
# Each new cell starts at the mean place of the cells that it meets, those already placed first,
# and legalization then takes it to the nearest free sites.
proc mean_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $added
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set place [mean_place $inst $placed]
    if {$place eq ""} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $later] == [llength $waiting]} {
    error "patch: [llength $later] new cells meet no placed cell"
  }
  set waiting $later
}

foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
global_connect

# Legalization
# The new cells go to free sites, and every other cell is locked.
legalize_changed [unchanged_cells $before]
note_changes $before [cell_snapshot] $cause

finish_patch
