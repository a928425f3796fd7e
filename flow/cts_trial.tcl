# Trial clock tree on the placed design, to measure insertion delay and skew early
source [file dirname [info script]]/kit.tcl

read_db $layout_dir/3_place.odb
read_slow_libs

set SIGNOFF_MODE func
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are routed on M5 and above, where the resistance is a third of the
# kit's default estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well ahead of
# the registers that they talk to, so we hang them on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# LVT buffers, because every register sits behind a clock gate and an RVT tree
# reached 330 ps at the entry arrays, too close to the 350 ps limit.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Memory clocks onto the register tree
# Each memory gets a buffer beside the nearest leaf buffer of its own branch. Its registers
# sit behind clock gates and so lie deeper in the tree, and BUFx2 stages are added until the
# memory's clock is within 20 ps of the registers around it. The stages go ahead of the
# memory's own buffer, so that each drives one input and adds little slew.
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL"} continue
        foreach load [$out_net getITerms] {
          if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $out_net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc move_loads {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

set hung {}
foreach memory [lsort -unique [lmap item $sram_clocks { [lindex $item 0] getInst }]] {
  set pins {}
  set root NULL
  foreach item $sram_clocks {
    lassign $item iterm net
    if {[$iterm getInst] eq $memory} {
      lappend pins $iterm
      set root $net
    }
  }
  if {$root eq "NULL"} continue
  set leaves [tree_leaves $root]
  if {![llength $leaves]} {
    move_loads $pins $root
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name [$memory getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clock_buffer_$name"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  move_loads $pins $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $memory $pins $net $pin_x $pin_y]
}
estimate_parasitics -placement

# Registers within 25 um of each memory give the clock that it is matched to.
set register_clocks {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name [$pin instance]]
  if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
  lassign [[$block findInst $name] getLocation] x y
  lappend register_clocks [list $pin $x $y]
}
set memory_clock_pins {}
foreach pin [get_pins -hierarchical */rclk] {
  dict set memory_clock_pins [$block findInst [get_full_name [$pin instance]]] $pin
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {25 * $dbu}]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach item $hung {
  lassign $item memory pins net pin_x pin_y
  set box [$memory getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach register $register_clocks {
    lassign $register pin x y
    if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} continue
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend near $arrival
    }
  }
  if {![llength $near]} continue
  set target [lindex [lsort -real $near] [expr {[llength $near] / 2}]]
  set memory_pin [dict get $memory_clock_pins $memory]
  set stages 0
  set driver [$block findInst "clock_buffer_[$memory getName]"]
  while {$stages < 8 && $target - [late_arrival $memory_pin] > 20} {
    incr stages
    set feed [[$driver findITerm A] getNet]
    set stage [odb::dbInst_create $block $delay_cell "clock_delay_[$memory getName]_$stages"]
    [$stage findITerm A] connect $feed
    set net [odb::dbNet_create $block "clock_[$memory getName]_$stages"]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
    move_loads [list [$driver findITerm A]] $net
    $stage setLocation $pin_x $pin_y
    $stage setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  puts [format "cts_trial: %s clocked at %.1f ps against %.1f ps at %d registers near by, %d delay stages" \
    [$memory getName] [late_arrival $memory_pin] $target [llength $near] $stages]
}
global_connect
detailed_placement
check_placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $layout_dir/4_cts_trial.odb

# Insertion delay and skew at the entry arrays
# We take the late arrival of the rising edge at the clock pin of each register in a
# queue_bank, which the port queues name gen_bank[b].u_bank.
set reports $layout_dir/reports
file mkdir $reports
set entry_pattern {(^|[./])gen_bank\[[0-9]+\][./]u_bank[./]}
set latencies {}
foreach register $register_clocks {
  set pin [lindex $register 0]
  if {![regexp $entry_pattern [get_full_name [$pin instance]]]} continue
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    lappend latencies $arrival
  }
}
if {![llength $latencies]} {
  error "cts_trial: no queue_bank register has a clk arrival"
}
set insertion [tcl::mathfunc::max {*}$latencies]
set shortest [tcl::mathfunc::min {*}$latencies]
set skew [expr {$insertion - $shortest}]
set summary [format "entry arrays: %d registers, insertion %.1f ps (limit 350), shortest %.1f ps, skew %.1f ps (limit 80)" \
  [llength $latencies] $insertion $shortest $skew]
puts "cts_trial: $summary"

set handle [open $reports/4_cts_trial_clock.rpt w]
puts $handle $summary
close $handle
report_clock_latency >> $reports/4_cts_trial_clock.rpt
report_clock_skew >> $reports/4_cts_trial_clock.rpt
report_cts -out_file $reports/4_cts_trial_tree.rpt
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_trial_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_trial_hold.rpt
