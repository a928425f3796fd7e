# Utilization of the routed layout against the specification's 46%
read_db $::env(CHECK_DB)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, taps and macros over the core, as the plan sizes the outline. Fill and decap cells
# only take up the space that is left.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {
    }
    default {
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: the database has no core or no cells"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# We accept one point either side of 46%. The outline was fixed at RTL freeze, and every
# layout run since adds its own tree, hold and repair buffers, which moved the figure by
# about half a point between routed runs. One point is about 170 um2, or 2% of the cells.
set low 45.0
set high 47.0
set ok [expr {$utilization >= $low && $utilization <= $high}]

set summary [format "%s utilization utilization_pct %.2f (%.1f to %.1f), cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2, core %.1f um2" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $low $high $cell_area $cells $tap_area $macro_area $core_area]
puts $summary
if {!$ok} {
  exit 1
}
