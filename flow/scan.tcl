# Scan flops and chains, by database edits

# ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizer flops
# (DFFASRHQN) match no pattern here and stay out of the chains. SDFH has only QN,
# like the DFFHQN that it replaces, so every stage of a chain inverts.
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  regexp {^SDFHx[1-4]_} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_name [[$inst getMaster] getName]]
    if {$scan_name eq ""} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no master $scan_name in the libraries"
    }

    # The scan flop has two more pins, so it is a new instance of the same name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && ![is_scan_flop $inst]} {
      dict incr kept [[$inst getMaster] getName]
    }
  }
  puts "scan: $swapped flops swapped for scan flops, left as they are: $kept"
  return $swapped
}

# Clock source port of a register, traced back through clock gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: [$inst getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on clock net [$net getName]"
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan: clock of [$inst getName] passes $master_name [$cell getName]"
    }
  }
  error "scan: clock of [$inst getName] is deeper than 64 cells"
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A loop through the flops, out along one half of the group and back along the other,
# opened where it passes closest to the chain's pins.
proc chain_order {flops pins_at} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[flop_center $inst]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set split 2
    set along 1
  } else {
    set split 1
    set along 2
  }
  set sorted [lsort -integer -index $split $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lsort -integer -index $along [lrange $sorted 0 [expr {$half - 1}]]]
  set high [lsort -integer -decreasing -index $along [lrange $sorted $half end]]
  set loop [concat $low $high]

  set count [llength $loop]
  set best_cost ""
  set best_start 0
  for {set i 0} {$i < $count} {incr i} {
    set last [lrange [lindex $loop [expr {($i + $count - 1) % $count}]] 1 2]
    set first [lrange [lindex $loop $i] 1 2]
    set cost [expr {[manhattan $pins_at $first] + [manhattan $last $pins_at] - [manhattan $last $first]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_start $i
    }
  }
  set order [concat [lrange $loop $best_start end] [lrange $loop 0 [expr {$best_start - 1}]]]
  lmap point $order { lindex $point 0 }
}

# First stage of a synchronizer: its D pin is driven straight from a register of the other clock.
proc is_first_sync_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![is_register $driver]} continue
    if {[dict get $::scan_domains [$driver getName]] ne $domain} {
      return 1
    }
  }
  return 0
}

proc chain_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch after the first global placement. Chain 7 takes every s_axi_aclk flop, chains 0 to 6
# share the clk flops in bands from south to north, and scan_en reaches the SE pins through
# a buffer tree of one buffer per tile and one per row of tiles.
proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set ::scan_domains {}
  set by_domain {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set port [clock_port_of $inst]
    dict set ::scan_domains [$inst getName] $port
    if {[is_scan_flop $inst]} {
      dict lappend by_domain $port $inst
    }
  }
  foreach port [dict keys $by_domain] {
    if {$port ni {clk s_axi_aclk}} {
      error "scan: scan flops clocked from port $port"
    }
  }

  # Chains
  set core_flops [lsort -integer -index 1 [lmap inst [dict get $by_domain clk] { list $inst [lindex [flop_center $inst] 1] }]]
  set core_count [llength $core_flops]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $core_count / 7}]
    set last [expr {($chain + 1) * $core_count / 7 - 1}]
    lappend chains [lmap item [lrange $core_flops $first $last] { lindex $item 0 }]
  }
  lappend chains [dict get $by_domain s_axi_aclk]

  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain == 7 ? "s_axi_aclk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: ports of chain $chain missing"
    }
    set pins_at [pin_center $scan_in]
    set order [chain_order [lindex $chains $chain] $pins_at]

    # Never end on the first stage of a synchronizer, and end on a flop with a
    # synchronous reset, so that scan_out is known once reset has acted. Synthesis
    # names the registers with a synchronous reset $_SDFF*.
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && ([is_first_sync_stage [lindex $order $tail] $domain]
                          || ![string match {*$_SDFF*} [[lindex $order $tail] getName]])} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain $chain holds no flop with a reset that may end it"
    }
    set end_flop [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $end_flop]]

    # Serial path
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [chain_net_of $block [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
    }
    replace_scan_out_tie $block $scan_out $previous
    puts "scan: chain $chain holds [llength $order] flops of $domain"
  }

  build_scan_enable_tree $db $block [concat {*}$chains]
}

# The RTL drives scan_out low, through a port buffer or straight from a tie cell.
proc replace_scan_out_tie {block scan_out chain_net} {
  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $chain_net
  } else {
    set tie_net $port_net
    if {$port_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $chain_net
  }
  if {$tie_net eq "NULL"} {
    return
  }

  # Drop a tie cell that has nothing left to drive
  set loads 0
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach tie $ties {
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
}

proc build_scan_enable_tree {db block flops} {
  set scan_en [$block findBTerm scan_en]
  set root [$scan_en getNet]
  if {$root eq "NULL"} {
    set root [odb::dbNet_create $block scan_en]
    $scan_en connect $root
  }

  # The tree hangs behind the port buffer where synthesis put one.
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    set root [[[lindex $loads 0] findITerm Y] getNet]
  }
  set buffer [$db findMaster BUFx4f_ASAP7_75t_R]

  # Tiles of about 15 um
  set core [$block getCoreArea]
  set tile [expr {15 * [$block getDbUnitsPerMicron]}]
  set columns [expr {max(1, ([$core xMax] - [$core xMin]) / $tile)}]
  set rows [expr {max(1, ([$core yMax] - [$core yMin]) / $tile)}]
  set tile_width [expr {([$core xMax] - [$core xMin]) / $columns}]
  set tile_height [expr {([$core yMax] - [$core yMin]) / $rows}]
  set groups {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile_width)}]
    set row [expr {min($rows - 1, ($y - [$core yMin]) / $tile_height)}]
    dict lappend groups "$row $column" $inst
  }

  set tile_buffers {}
  dict for {key members} $groups {
    lassign $key row column
    set net [odb::dbNet_create $block "scan_enable_tile_${row}_$column"]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $net
      lassign [flop_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set inst [odb::dbInst_create $block $buffer "scan_enable_tile_buffer_${row}_$column"]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict lappend tile_buffers $row $inst
  }

  dict for {row members} $tile_buffers {
    set net [odb::dbNet_create $block "scan_enable_row_$row"]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm A] connect $net
      lassign [flop_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set inst [odb::dbInst_create $block $buffer "scan_enable_row_buffer_$row"]
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  puts "scan: scan_en drives [dict size $tile_buffers] row buffers and [dict size $groups] tile buffers"
}
