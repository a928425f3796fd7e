# Floorplan: outline from the netlist's area, payload memories, taps, pins and scan flops
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_slow_libs
read_verilog $::env(NETLIST)
link_design issue_queue

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Area to place
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}

# Outline, fixed at RTL freeze
# The routed layout of the frozen RTL holds 6,935.8 um2 of cells, 86.9 um2 of taps
# and 817.2 um2 of memories, 7,839.9 um2 in all, which at 46% needs a core of
# 17,043 um2. With the core 2.16 um inside the die on every side, a 1.4 to 1 die
# then has 406 rows of 0.27 um and 2,874 sites of 0.054 um: core 155.196 x 109.620 um,
# die 159.516 x 113.940 um.
set margin 2.16
set row_height 0.27
set site_width 0.054
set rows 406
set sites 2874
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set placed_area [expr {$cell_area + $scan_growth + $sram_area}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, SRAMs %.1f um2" $cell_area $scan_growth $sram_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), %.1f%% of the core before the tree and repair" \
  $die_width $die_height $core_width $core_height $rows [expr {100 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Payload memories by queue
# A memory belongs to the queue whose issue port its read data reaches first.
proc queue_of_sram {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set queues {}
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^iss([0-3])_} [$bterm getName] -> queue]} {
          dict incr queues $queue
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
    if {[dict size $queues]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $queues] 0]
    }
    set frontier $next
  }
  error "floorplan: read data of [$inst getName] reaches no issue port"
}

set by_queue {}
foreach inst $srams {
  dict lappend by_queue [queue_of_sram $inst] $inst
}
foreach queue {0 1 2 3} {
  if {![dict exists $by_queue $queue] || [llength [dict get $by_queue $queue]] != 2} {
    error "floorplan: queue $queue does not have exactly two payload memories"
  }
}

# Columns of 1/4 core width, queue 0 in the west. The pair sits above a strip of 10.8 um
# for the issue registers, with its pin edges facing across a channel for the read logic.
# The pins lie on the west edge of an unturned memory, so the west one is mirrored (MY).
# A bottom edge on a multiple of 2.16 um keeps the M4 pins on track and the halo on rows.
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set issue_strip 10.8
set sram_y [expr {$margin + $issue_strip}]
set column_width [expr {$core_width / 4}]
set channels {}
foreach queue {0 1 2 3} {
  lassign [lsort -dictionary [lmap inst [dict get $by_queue $queue] { $inst getName }]] west east
  set center [expr {$margin + ($queue + 0.5) * $column_width}]
  set west_x [expr {$site_width * floor(($center - $sram_channel / 2 - $sram_width) / $site_width)}]
  set east_x [expr {$site_width * ceil(($center + $sram_channel / 2) / $site_width)}]
  place_macro -macro_name $west -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $sram_y] -orientation R0
  lappend channels [list [expr {$west_x + $sram_width}] $sram_y $east_x [expr {$sram_y + $sram_height}]]
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop a halo short of each memory for pin access. Global placement leaves the channel
# between the pins empty, so that the hold buffers on the inputs land next to them later.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# With -distance 25 each row has a tap every 50 um, offset by half a step in the next row,
# so no cell lies more than 25 um from a tap (the kit allows 30).
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# Pins by edge
set north {}
set south {{} {} {} {}}
set loads {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(disp_|wake_)} $name]} {
    lappend north $name
  } elseif {[regexp {^iss([0-3])_} $name -> queue]} {
    lset south $queue [concat [lindex $south $queue] [list $name]]
  } elseif {[regexp {^ld_} $name]} {
    lappend loads $name
  } elseif {[regexp {^(flush$|ctr_)} $name]} {
    lappend east $name
  } elseif {[regexp {^(s_axi_|test_mode$|scan_en$)} $name]} {
    lappend west $name
  } elseif {$name ni {clk rst_n} && ![regexp {^scan_(in|out)\[} $name]} {
    error "floorplan: port $name has no edge"
  }
}

# Clock and reset at the southwest corner, where the core's clock spine arrives
place_pin -pin_name clk -layer M5 -location [list 3.0 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 3.0] -force_to_die_boundary

# Scan pins of chains 0 to 6 at the middle of the band of flops that each chain takes,
# and chain 7 beside chain 3, in the west strip with the aclk flops.
for {set chain 0} {$chain < 8} {incr chain} {
  set band [expr {$chain == 7 ? 3 : $chain}]
  set y [expr {$margin + ($band + 0.5) * $core_height / 7 + ($chain == 7 ? 2.0 : 0.0)}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*

# Load returns at the middle of the east edge, where their registers start the broadcast
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $loads -region [format "right:%.3f-%.3f" [expr {$middle - 6}] [expr {$middle + 6}]]

# Issue ports under their own column, queue 0 clear of the clock pin
foreach queue {0 1 2 3} {
  set left [expr {$margin + $queue * $column_width + 1.0}]
  set right [expr {$margin + ($queue + 1) * $column_width - 1.0}]
  if {$queue == 0} {
    set left [expr {$left + 4.0}]
  }
  set_io_pin_constraint -pin_names [lindex $south $queue] -region [format "bottom:%.3f-%.3f" $left $right]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# A speed grade goes into the released block's slot, so it takes that layout's pins as they are.
if {[info exists ::env(PIN_DEF)]} {
  source [file dirname [info script]]/pins_from_def.tcl
  copy_pins_from_def $::env(PIN_DEF)
}

swap_scan_flops

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
