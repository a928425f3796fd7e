# Standard-cell power of the idle window against the full-load window at one corner:
# POWER_CORNER=SS (0.63 V, 100 C), where the specification states the target and the check
# judges it, or TT (0.7 V, 25 C), which is printed as an extra row.
source [file join [file dirname [info script]] .. flow kit.tcl]

set corner $::env(POWER_CORNER)
if {$corner ni {SS TT}} {
  error "POWER_CORNER must be SS or TT, not $corner"
}

read_db $::env(CHECK_DB)

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $corner library for $group $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
# The payload macro has a typical view only; macros are left out of the figure.
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Power of one window, as a dict of milliwatts: cells (standard cells in all), leakage
# (standard-cell leakage) and clock (the clock network's cells, gates included).
# Both files dump the same nets of the same netlist, so the second replaces every activity
# that the first set.
proc window_power {name file} {
  read_vcd -scope $::env(VCD_SCOPE) $file

  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set pins 0
  foreach {match kind count} [regexp -all -inline -line {^(\w+)\s+([0-9]+)$} $annotation] {
    incr pins $count
    if {$kind eq "vcd"} {
      set annotated $count
    }
  }
  if {$pins == 0} {
    error "$name: no activity annotation reported"
  }

  with_output_to_variable report { report_power -digits 6 }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
      error "$name: no $group line in the power report"
    }
    set leak($group) $leakage
    set sum($group) $total
  }
  set result [dict create \
    cells [expr {1000.0 * ($sum(Total) - $sum(Macro) - $sum(Pad))}] \
    leakage [expr {1000.0 * ($leak(Total) - $leak(Macro) - $leak(Pad))}] \
    clock [expr {1000.0 * $sum(Clock)}] \
    annotated [expr {double($annotated) / $pins}]]
  puts [format "%s: standard cells %.3f mW (leakage %.3f, clock network %.3f), macros %.3f mW, %d of %d pins annotated (%.1f%%)" \
    $name [dict get $result cells] [dict get $result leakage] [dict get $result clock] \
    [expr {1000.0 * $sum(Macro)}] $annotated $pins [expr {100.0 * $annotated / $pins}]]
  puts $report
  return $result
}

set load [window_power workload $::env(LOAD_VCD)]
set idle [window_power idle $::env(IDLE_VCD)]

# Activity must reach most pins, or the figure would rest on default activities.
set least_annotated 0.95
set share [expr {100.0 * [dict get $idle cells] / [dict get $load cells]}]
set limit 15.0
set ok [expr {$share <= $limit && [dict get $load annotated] >= $least_annotated \
  && [dict get $idle annotated] >= $least_annotated}]
set line [format "idle_power %s idle_mw %.3f workload_mw %.3f idle_pct_of_load %.1f (limit %.0f); idle leakage %.3f clock %.3f, workload leakage %.3f clock %.3f mW; pins annotated %.1f%% idle and %.1f%% load" \
  $corner [dict get $idle cells] [dict get $load cells] $share $limit \
  [dict get $idle leakage] [dict get $idle clock] [dict get $load leakage] [dict get $load clock] \
  [expr {100.0 * [dict get $idle annotated]}] [expr {100.0 * [dict get $load annotated]}]]
if {$corner eq "SS"} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $line"
  if {!$ok} {
    exit 1
  }
} else {
  # The typical corner is reported, not judged.
  puts "INFO $line"
}
