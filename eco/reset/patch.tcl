# Core reset handshake put into the routed database of the kit update
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl
source eco/edit_common.tcl

read_db $::env(RESET_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "patch: net $name already exists"
  }
  return $net
}

proc new_cell {master name location orient} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "patch: cannot create $name of $master"
  }
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "patch: nothing drives [$net getName]"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Register changes
# Synthesis of the patched RTL names the registers that it removes, adds and renames. The
# logic behind them is written out below, and the stage stops if the two disagree.
set removed {}
set added {}
set renamed [dict create]
set record [open $::env(RESET_DIFFERENCE)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] change released patched
  switch $change {
    removed { lappend removed $released }
    added { lappend added $patched }
    renamed { dict set renamed $released $patched }
    default { error "patch: unknown change $change" }
  }
}
close $record

set counter {
  {u_registers.release_count[0]$_SDFFE_PP0P_}
  {u_registers.release_count[1]$_SDFFE_PP0P_}
  {u_registers.release_count[2]$_SDFFE_PP0P_}
}
set seen_meta {u_registers.u_reset_seen_sync.meta$_SDFF_PP0_}
set seen_q {u_registers.u_reset_seen_sync.q$_SDFF_PP0_}
set flag_old {u_registers.core_reset_flag$_SDFF_PP1_}
set flag_new {u_registers.core_reset_flag$_SDFFE_PP1P_}
if {[lsort $removed] ne [lsort $counter] || [lsort $added] ne [lsort [list $seen_meta $seen_q]] \
    || $renamed ne [dict create $flag_old $flag_new]} {
  error "patch: synthesis changed other registers than this patch writes"
}

remove_fillers
set before [cell_snapshot]
set dead_before [dead_cells]
global_route -start_incremental

# Counter out
set positions {}
foreach name $counter {
  set flop [find_inst $name]
  lappend positions [dict create \
    clock [pin_net $flop CLK] enable [pin_net $flop SE] scan_in [pin_net $flop SI] \
    scan_out [pin_net $flop QN] location [$flop getLocation] orient [$flop getOrient]]
}

# The flag's old next state is the reset ORed with the counter, so its one other input is the
# local copy of the core reset that the new gates take too.
set flag [find_inst $flag_old]
set old_next [driver [pin_net $flag D]]
set next_site [list [$old_next getLocation] [$old_next getOrient]]
set counter_outputs [lmap position $positions {[dict get $position scan_out] getName}]
set reset_net ""
foreach net [input_nets $old_next] {
  if {[$net getName] ni $counter_outputs} {
    set reset_net $net
  }
}
if {$reset_net eq ""} {
  error "patch: the flag's next state has no input besides the counter"
}
puts "patch: the flag's old next state [$old_next getName] takes the reset from [$reset_net getName]"

# The last request level takes the reset ORed with the synchronized request.
set request_last [find_inst {u_registers.req_last$_SDFF_PP1_}]
set old_last [driver [pin_net $request_last D]]
set last_site [list [$old_last getLocation] [$old_last getOrient]]
set last_inputs [input_nets $old_last]
if {[llength $last_inputs] != 2 || $reset_net ni $last_inputs} {
  error "patch: the last request level's next state [$old_last getName] is not the reset ORed with one net"
}
set request_net [lindex $last_inputs [expr {1 - [lsearch -exact $last_inputs $reset_net]}]]

foreach name $counter {
  odb::dbInst_destroy [find_inst $name]
}
[$flag findITerm D] disconnect
[$request_last findITerm D] disconnect

# Dead logic out
set swept [sweep_dead $dead_before]
puts "patch: $swept cells of the old next-state logic swept"

# Flag
# The flag keeps its site. Synthesis names it after its new enable, so it takes that name.
$flag rename $flag_new
set flag_true [pin_net [find_inst {u_core_reset_flag_sync.meta$_DFF_P_}] D]

# Synchronizer of the AXI side's copy, cleared in reset
# Its flops take the counter's first two places in the scan chain, with their clock, scan
# enable and sites. Its two gates stand on the third counter flop's site, which the chain
# no longer needs.
set meta_position [lindex $positions 0]
set q_position [lindex $positions 1]
set spare_position [lindex $positions 2]
set meta [new_cell SDFHx1_ASAP7_75t_R $seen_meta [dict get $meta_position location] [dict get $meta_position orient]]
set q [new_cell SDFHx1_ASAP7_75t_R $seen_q [dict get $q_position location] [dict get $q_position orient]]
foreach {flop position} [list $meta $meta_position $q $q_position] {
  connect $flop CLK [dict get $position clock]
  connect $flop SE [dict get $position enable]
  connect $flop SI [dict get $position scan_in]
  connect $flop QN [dict get $position scan_out]
}

lassign [dict get $spare_position location] spare_x spare_y
set spare_orient [dict get $spare_position orient]
set core_in_reset_n [pin_net [find_inst {u_core_reset_flag_sync.q$_DFF_P_}] QN]
set seen_input [new_net eco_reset_seen_input]
set input_gate [new_cell NOR2x1_ASAP7_75t_R eco_reset_seen_input_gate [list $spare_x $spare_y] $spare_orient]
connect $input_gate A $core_in_reset_n
connect $input_gate B $reset_net
connect $input_gate Y $seen_input
connect $meta D $seen_input

set seen_middle [new_net eco_reset_seen_middle]
set middle_gate [new_cell NOR2x1_ASAP7_75t_R eco_reset_seen_middle_gate [list [expr {$spare_x + 324}] $spare_y] $spare_orient]
connect $middle_gate A [dict get $meta_position scan_out]
connect $middle_gate B $reset_net
connect $middle_gate Y $seen_middle
connect $q D $seen_middle

# Flag next state: set in reset, cleared once the AXI side has seen it
set flag_next [new_net eco_reset_flag_next]
set next_gate [new_cell AO21x1_ASAP7_75t_R eco_reset_flag_next_gate {*}$next_site]
connect $next_gate A1 [dict get $q_position scan_out]
connect $next_gate A2 $flag_true
connect $next_gate B $reset_net
connect $next_gate Y $flag_next
connect $flag D $flag_next

# Last request level: held high while the flag is set as well as in reset
set last_next [new_net eco_reset_request_last_next]
set last_gate [new_cell OR3x1_ASAP7_75t_R eco_reset_request_last_gate {*}$last_site]
connect $last_gate A $reset_net
connect $last_gate B $request_net
connect $last_gate C $flag_true
connect $last_gate Y $last_next
connect $request_last D $last_next

# Chain over the third place
foreach iterm [[dict get $spare_position scan_out] getITerms] {
  $iterm disconnect
  $iterm connect [dict get $spare_position scan_in]
}
odb::dbNet_destroy [dict get $spare_position scan_out]

foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
global_connect

set after_patch [cell_snapshot]
note_changes $before $after_patch "reset handshake"

# Legalization
# The new cells stand on sites that the old logic freed, and every other cell is locked, the
# renamed flag too.
$flag setPlacementStatus LOCKED
legalize_changed [unchanged_cells $before]
$flag setPlacementStatus PLACED
set legalized [cell_snapshot]
note_changes $after_patch $legalized "legalization move"

finish_patch
