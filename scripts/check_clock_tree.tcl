# Clock insertion delay and skew at the entry arrays of the routed layout, at one corner
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# One corner a session, so that no figure mixes the libraries of two corners
switch -- $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  default {
    error "CHECK_CORNER is $corner, not slow or fast"
  }
}
foreach lib $libs {
  read_liberty $lib
}

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Entry arrays
# These are the registers of every queue_bank, which the port queues name gen_bank[b].u_bank.
# The latest rising arrival of clk at each clock pin counts, with the late derate of the
# constraints.
set arrivals {}
set missing {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  if {![regexp {(^|[./])gen_bank\[[0-9]+\][./]u_bank[./]} [get_full_name $inst]]} continue
  if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend missing [get_full_name $pin]
  }
}
if {![llength $arrivals]} {
  puts "FAIL clock_tree $corner: no entry register has a clock arrival"
  exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals end] insertion latest_pin
lassign [lindex $arrivals 0] earliest earliest_pin
set skew [expr {$insertion - $earliest}]

set insertion_limit 350
set skew_limit 80
set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && ![llength $missing]}]
if {$corner ne "slow"} {
  set verdict "INFO"
} elseif {$ok} {
  set verdict "PASS"
} else {
  set verdict "FAIL"
}
puts [format "%s clock_tree %s insertion_ps %.1f skew_ps %.1f (limits %d and %d), %d entry registers, %d without a clock" \
  $verdict $corner $insertion $skew $insertion_limit $skew_limit [llength $arrivals] [llength $missing]]
puts "  latest $latest_pin"
puts "  earliest $earliest_pin"
foreach pin [lrange $missing 0 9] {
  puts "  no clock at $pin"
}
if {$verdict eq "FAIL"} {
  exit 1
}
