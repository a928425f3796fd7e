# Standard-cell power of the idle window against the full-load window, at the typical corner
source [file join [file dirname [info script]] .. flow kit.tcl]

read_db $::env(CHECK_DB)

# Typical libraries (TT, 0.7 V, 25 C), the corner of the sign-off's power
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one TT library for $group $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Power of one window
# Both files dump the same nets of the same netlist, so the second replaces every activity
# that the first set. Macros and pads are left out of the standard-cell figure.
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
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts] || ![string is double -strict $watts]} {
      error "$name: no $group line in the power report"
    }
    set power($group) $watts
  }
  set cells_mw [expr {1000.0 * ($power(Total) - $power(Macro) - $power(Pad))}]
  puts [format "%s: standard cells %.3f mW, macros %.3f mW, %d of %d pins annotated (%.1f%%)" \
    $name $cells_mw [expr {1000.0 * $power(Macro)}] $annotated $pins [expr {100.0 * $annotated / $pins}]]
  puts $report
  list $cells_mw [expr {double($annotated) / $pins}]
}

lassign [window_power workload $::env(LOAD_VCD)] workload_mw workload_annotated
lassign [window_power idle $::env(IDLE_VCD)] idle_mw idle_annotated

# Activity must reach most pins, or the figure would rest on default activities.
set least_annotated 0.95
set share [expr {100.0 * $idle_mw / $workload_mw}]
set limit 15.0
set ok [expr {$share <= $limit && $workload_annotated >= $least_annotated && $idle_annotated >= $least_annotated}]
puts [format "%s idle_power idle_mw %.3f workload_mw %.3f idle_pct_of_load %.1f (limit %.0f), pins annotated %.1f%% idle and %.1f%% load" \
  [expr {$ok ? "PASS" : "FAIL"}] $idle_mw $workload_mw $share $limit \
  [expr {100.0 * $idle_annotated}] [expr {100.0 * $workload_annotated}]]
if {!$ok} {
  exit 1
}
