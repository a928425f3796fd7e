# Holds a placed layout and the flow's settings to the floorplan and scan targets
source [file join [file dirname [info script]] .. flow kit.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# A deliberately broken copy of the layout, for the test that this check can fail
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Utilization
# The core is sized for 46% once the clock tree and timing repair are in. At placement
# that allowance (about 4 points) is still unspent, so 42% to 48% passes.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_size [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * $used / $core_size}]
result utilization [expr {$utilization >= 42 && $utilization <= 48}] [format "%.1f%% of the core (42 to 48)" $utilization]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.4) < 0.005}] [format "die %s x %s um, %.3f to 1" [um [$die dx]] [um [$die dy]] $ratio]

# Payload memories: placement, grid and track
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
result sram_count [expr {[llength $srams] == 8}] "[llength $srams] instances of $sram_master"

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
set legal 1
set detail "inside the core, apart, on the grid, M4 pins on track"
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    set legal 0
    set detail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {($pin_y - $m4_offset) % $m4_pitch} {
      set legal 0
      set detail "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}
result sram_legal $legal $detail

# Keep-outs: no row and no cell within the halo, and a blockage over each channel
set halo [expr {round($sram_halo * $dbu)}]
set clear 1
set detail "no row or cell within $sram_halo um of a memory"
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      set clear 0
      set detail "row [$row getName] runs into the halo of [$inst getName]"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      set clear 0
      set detail "[$cell getName] sits in the halo of [$inst getName]"
    }
  }
}
result sram_halo $clear $detail

# Memories by queue, from the issue port that their read data reaches first
proc queue_of_sram {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^iss([0-3])_} [$bterm getName] -> queue]} {
          return $queue
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $seen $load]} continue
        dict set seen $load 1
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Orientation: two memories a queue, pin edges facing, columns west to east by queue
set by_queue {}
foreach inst $srams {
  dict lappend by_queue [queue_of_sram $inst] $inst
}
set facing 1
set detail "each pair faces across its channel, queue 0 in the west"
set previous_east ""
set blockages [$block getBlockages]
foreach queue {0 1 2 3} {
  if {![dict exists $by_queue $queue] || [llength [dict get $by_queue $queue]] != 2} {
    set facing 0
    set detail "queue $queue has no pair of memories"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $by_queue $queue]] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    set facing 0
    set detail "queue $queue memories are [$west getOrient] and [$east getOrient], not MY and R0"
  }
  if {[$west_box yMin] != [$east_box yMin]} {
    set facing 0
    set detail "queue $queue memories are not side by side"
  }
  if {$previous_east ne "" && [$west_box xMin] < $previous_east} {
    set facing 0
    set detail "queue $queue lies west of queue [expr {$queue - 1}]"
  }
  set previous_east [$east_box xMax]

  set covered 0
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] && [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    set facing 0
    set detail "the channel of queue $queue has no placement blockage"
  }
}
result sram_orientation $facing $detail

# Pin sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return ""
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set die $::die
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x1 >= [$die xMax]} { return east }
  if {$x0 <= [$die xMin]} { return west }
  return inside
}

set column_width [expr {[$core dx] / 4.0}]
set sides_ok 1
set layers_ok 1
set side_detail "every port on its edge"
set layer_detail "M4 on west and east, M5 on north and south"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    set sides_ok 0
    set side_detail "$name has no pin"
    continue
  }
  set edge [edge_of $box]
  set want ""
  if {[regexp {^(disp_|wake_)} $name]} {
    set want north
  } elseif {[regexp {^iss([0-3])_} $name -> queue]} {
    set want south
    set center [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set column [expr {int(($center - [$core xMin]) / $column_width)}]
    if {$column != $queue} {
      set sides_ok 0
      set side_detail "$name lies under column $column, not $queue"
    }
  } elseif {[regexp {^(ld_|flush$|ctr_)} $name]} {
    set want east
  } elseif {[regexp {^(s_axi_|scan_|test_mode$)} $name]} {
    set want west
  } elseif {$name in {clk rst_n}} {
    set want corner
    if {[lindex $box 0] + [lindex $box 1] > 10 * $::dbu} {
      set sides_ok 0
      set side_detail "$name is not at the southwest corner"
    }
  } else {
    set sides_ok 0
    set side_detail "$name belongs to no edge"
  }
  if {$want ni [list corner $edge]} {
    set sides_ok 0
    set side_detail "$name is on the $edge edge, not the $want"
  }
  set layer [lindex $box 4]
  set layer_want [expr {$edge in {north south} ? "M5" : "M4"}]
  if {$layer ne $layer_want} {
    set layers_ok 0
    set layer_detail "$name is on $layer, not $layer_want"
  }
}
result pin_sides $sides_ok $side_detail
result pin_layers $layers_ok $layer_detail

# Routing layers of the flow: signals on M1 to M7 at most, M8 and M9 for supplies only
lassign [split $signal_layers -] low high
lassign [split $clock_layers -] clock_low clock_high
set top [[ord::get_db_tech] findLayer M7]
set top_level [$top getRoutingLevel]
set ok [expr {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] <= $top_level && [[[ord::get_db_tech] findLayer $clock_high] getRoutingLevel] <= $top_level}]
set detail "signals $signal_layers, clocks $clock_layers"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      set ok 0
      set detail "net [$net getName] has wires on $layer"
    }
  }
}
result routing_layers $ok $detail

# Scan chains
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set pin [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

# The scan flop whose SI the net reaches, straight or through repair buffers and inverters
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $cell
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
          set out [[$cell findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend buffered $out
          }
        }
      }
    }
    set frontier $buffered
  }
  return ""
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set scan_flops $inst [clock_port_of $inst]
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result scan_flops [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $plain_flops plain DFFHQN left"

if {$stitched == 0} {
  result scan_chains 1 "not stitched yet in this layout"
} else {
  set ok 1
  set detail ""
  set visited {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain == 7 ? "s_axi_aclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next [next_in_chain $net]
      if {$next eq ""} break
      if {[dict exists $visited $next]} {
        set ok 0
        set detail "chain $chain meets [$next getName] twice"
        break
      }
      dict set visited $next $chain
      if {[dict get $scan_flops $next] ne $want} {
        set ok 0
        set detail "chain $chain holds [$next getName] of [dict get $scan_flops $next]"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }

    # The last flop reaches scan_out, straight or through one buffer.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set reaches 0
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
      set buffered {}
      foreach net $frontier {
        if {$net eq "NULL"} continue
        if {$out in [$net getBTerms]} {
          set reaches 1
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
            lappend buffered [[$cell findITerm Y] getNet]
          }
        }
      }
      set frontier $buffered
    }
    if {!$reaches} {
      set ok 0
      set detail "chain $chain does not end on scan_out\[$chain\]"
    }

    # Never a synchronizer's first stage at the end
    if {$last ne ""} {
      set d_net [[$last findITerm D] getNet]
      if {$d_net ne "NULL"} {
        foreach iterm [$d_net getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [is_register $driver] && [clock_port_of $driver] ne $want} {
            set ok 0
            set detail "chain $chain ends on a synchronizer first stage, [$last getName]"
          }
        }
      }
    }
    lappend lengths $length
  }
  if {[dict size $visited] != [dict size $scan_flops]} {
    set ok 0
    set detail "[expr {[dict size $scan_flops] - [dict size $visited]}] scan flops on no chain"
  }
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    set ok 0
    set detail "chains 0 to 6 are unbalanced: [join $core_lengths { }]"
  }
  if {$detail eq ""} {
    set detail "lengths [join $lengths {, }]"
  }
  result scan_chains $ok $detail

  # scan_en reaches every SE pin through buffers only
  set reached 0
  set frontier [list [[$block findBTerm scan_en] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDFH} [[$cell getMaster] getName]]} {
          incr reached
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
          lappend next [[$cell findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  result scan_enable [expr {$reached == [dict size $scan_flops]}] "$reached of [dict size $scan_flops] SE pins reached from scan_en"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
