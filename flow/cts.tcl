# Clock tree from the southwest corner, then timing repair at the slow and fast corners
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_db $layout_dir/3_place.odb
read_corner_libs

set SIGNOFF_MODE func
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires go on M5 and above, where the resistance is a third of the kit's estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port buffers
# Every port that switches must meet a buffer and nothing else, so that its load and drive
# stay as the constraints give them. Each port on logic gets a BUFx4f beside its pin. They are
# dont_touch, because setup repair would otherwise take a lone buffer out again.
set port_cell BUFx4f_ASAP7_75t_R
set port_buffers 0
foreach bterm [bare_ports] {
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
puts "cts: $port_buffers ports given a buffer"

# Memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers that they talk to, so they are hung on the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pins {}
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne [[[$block findBTerm clk] getNet] getName]} {
      error "cts: $pin of [$inst getName] is not on the clk port"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  dict set memory_clocks $inst $pins
}

# Root sinks by column
# The four queue columns each take a quarter of the core width, queue 0 in the west. Every
# load of the clk port (clock gates and the few ungated registers) joins the column it sits in.
set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / 4}]
set clock_root [[$block findBTerm clk] getNet]
set column_sinks {{} {} {} {}}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min(3, max(0, int(($x - [$core xMin]) / $column_width)))}]
  lset column_sinks $column [concat [lindex $column_sinks $column] [list $iterm]]
}

# Tap of each column at the centre of its sinks
set taps {}
foreach sinks $column_sinks {
  if {![llength $sinks]} {
    error "cts: a queue column has no clock sinks"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend taps [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

# Trunk and H-tree cells
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_cells {}

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_cell $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

proc midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# The H-tree meets the trunk midway between the two halves of the block, so every column
# tap lies the same wire length from the root buffer.
set west_branch [midpoint [lindex $taps 0] [lindex $taps 1]]
set east_branch [midpoint [lindex $taps 2] [lindex $taps 3]]
set root_point [midpoint $west_branch $east_branch]

# Trunk from the clock pin
# The pin sits on the south edge near the west corner. The trunk runs north along the west
# edge to the height of the root, then east to it, with a buffer at the pin and one at most
# every trunk_step along the way.
set trunk_step 70.0
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin]}]]
lassign $start start_x start_y
lassign $root_point root_x root_y
set rise [expr {double($root_y - $start_y) / $dbu}]
set run [expr {double($root_x - $start_x) / $dbu}]
set stages [expr {max(1, int(ceil(($rise + $run) / $trunk_step)))}]
set net $clock_root
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$stage * ($rise + $run) / $stages}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + $along * $dbu}]
  } else {
    set x [expr {$start_x + ($along - $rise) * $dbu}]
    set y $root_y
  }
  set net [trunk_buffer "clock_trunk_$stage" $x $y $net]
}

# Root, branches and column taps
set root_net [trunk_buffer clock_root $root_x $root_y $net]
set west_net [trunk_buffer clock_branch_west {*}$west_branch $root_net]
set east_net [trunk_buffer clock_branch_east {*}$east_branch $root_net]
set tap_nets {}
foreach column {0 1 2 3} {
  set feed [expr {$column < 2 ? $west_net : $east_net}]
  set tap_net [trunk_buffer "clock_tap_$column" {*}[lindex $taps $column] $feed]
  lappend tap_nets $tap_net
  foreach iterm [lindex $column_sinks $column] {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
puts [format "cts: trunk of %d buffers from the pin to the root at %.1f %.1f um, taps at %s" \
  $stages [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [join [lmap tap $taps { format "(%.1f %.1f)" [expr {double([lindex $tap 0]) / $dbu}] [expr {double([lindex $tap 1]) / $dbu}] }] " "]]

# Trunk wires at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
set_dont_touch [$clock_root getName]

# Trees below the taps
# The trunk cells are dont_touch, so the tree builder keeps them and builds from the taps
# down. It is left to build from the clock ports rather than from a list of nets, because
# only then does it balance the branches behind clock gates against the ungated registers.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

estimate_parasitics -placement

# Memory clocks onto the register tree
# Each memory gets a buffer beside its pins, fed from the ungated tree net within 40 um
# whose arrival leaves one buffer's delay to the median of the registers within 25 um.
# BUFx2 stages go ahead of that buffer while the memory is still more than 15 ps early.
proc ungated_tree_nets {roots} {
  set nets {}
  set frontier $roots
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

set memory_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
set reach [expr {25 * $dbu}]
set feed_reach [expr {40 * $dbu}]
set tree_nets [ungated_tree_nets $tap_nets]
set memory_report {}
dict for {memory pins} $memory_clocks {
  set name [$memory getName]
  set box [$memory getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} continue
    set arrival [late_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival ne ""} {
      lappend near $arrival
    }
  }
  if {![llength $near]} {
    error "cts: no register within 25 um of $name to match its clock to"
  }
  set target [lindex [lsort -real $near] [expr {[llength $near] / 2}]]

  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set feeds {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $feed_reach} continue
    set arrival [late_arrival [get_pins [[$driver getInst] getName]/Y]]
    if {$arrival ne ""} {
      lappend feeds [list $net $arrival]
    }
  }
  if {![llength $feeds]} {
    error "cts: no ungated clock net within 40 um of $name"
  }
  set feeds [lsort -real -index 1 $feeds]

  set buffer [odb::dbInst_create $block $memory_buffer "clock_buffer_$name"]
  [$buffer findITerm A] connect [lindex $feeds 0 0]
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement

  # The buffer's own delay, measured on the earliest feed, picks the latest feed that
  # still leaves the memory no later than its registers.
  set memory_pin [get_pins $name/rclk]
  set buffer_delay [expr {[late_arrival $memory_pin] - [lindex $feeds 0 1]}]
  set best [lindex $feeds 0 0]
  foreach feed $feeds {
    lassign $feed candidate arrival
    if {$arrival + $buffer_delay <= $target} {
      set best $candidate
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement

  set stages 0
  while {$stages < 8 && $target - [late_arrival $memory_pin] > 15} {
    incr stages
    set feed [[$buffer findITerm A] getNet]
    set stage [odb::dbInst_create $block $delay_cell "clock_delay_${name}_$stages"]
    [$stage findITerm A] connect $feed
    set stage_net [odb::dbNet_create $block "clock_${name}_$stages"]
    $stage_net setSigType CLOCK
    [$stage findITerm Y] connect $stage_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $stage_net
    $stage setLocation $pin_x $pin_y
    $stage setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  lappend memory_report [format "%s: clock at %.1f ps, registers near by at %.1f ps (median of %d), fed from %s, %d delay stages" \
    $name [late_arrival $memory_pin] $target [llength $near] [$best getName] $stages]
}
foreach line $memory_report {
  puts "cts: $line"
}
foreach inst [$block getInsts] {
  if {[string match clock_buffer_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
detailed_placement
global_connect

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: [entry_array_latency]"

# Slew and load limits
# scan_en is freed here too, since the sign-off holds its buffer tree to the limits although
# both modes hold the port constant. The margins cover the longer wires of the routes.
release_scan_enable
repair_design -slew_margin 20 -cap_margin 10
hold_scan_enable

# Timing repair at both corners
repair_setup
release_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
detailed_placement
check_placement -verbose

# Flow checks
set faults {}

# At most one clock gate between the clock port and any register
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  set gates 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      incr gates
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      lappend faults "clock of [$inst getName] passes [[$cell getMaster] getName] [$cell getName]"
      break
    }
  }
  if {$gates > 1} {
    lappend faults "[$inst getName] sits behind $gates clock gates"
  }
}

# Scan enable reaches the SE pins through its buffer tree
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_nets [list $scan_en_net]
set scan_en_buffers 0
set scan_en_fanout 0
for {set index 0} {$index < [llength $scan_en_nets]} {incr index} {
  set net [lindex $scan_en_nets $index]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr scan_en_buffers
      lappend scan_en_nets [[$inst findITerm Y] getNet]
    } elseif {$index == 0 && [[$iterm getMTerm] getName] eq "SE" && ![is_clock_gate $inst]} {
      lappend faults "scan flop [$inst getName] takes scan_en straight from the port"
    }
  }
  set scan_en_fanout [expr {max($scan_en_fanout, $loads)}]
}
set scan_summary "scan_en: $scan_en_buffers buffers, largest fanout $scan_en_fanout"
puts "cts: $scan_summary"
if {$scan_en_buffers == 0} {
  lappend faults "scan_en has no buffer tree"
}

write_db $layout_dir/4_cts.odb

# Reports
set reports $layout_dir/reports
file mkdir $reports
set tree_summary [entry_array_latency]
puts "cts: $tree_summary"
set handle [open $reports/4_cts_clock.rpt w]
puts $handle $tree_summary
puts $handle $scan_summary
foreach line $memory_report {
  puts $handle $line
}
close $handle
report_clock_latency -scenes slow >> $reports/4_cts_clock.rpt
report_clock_skew -scenes slow >> $reports/4_cts_clock.rpt
report_clock_latency -scenes fast >> $reports/4_cts_clock.rpt
report_clock_skew -hold -scenes fast >> $reports/4_cts_clock.rpt
report_cts -out_file $reports/4_cts_tree.rpt
report_design_area
report_corner_slacks cts
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "cts: $fault"
  }
  error "cts: [llength $faults] flow check faults"
}
