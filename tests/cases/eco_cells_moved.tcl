# Every ninth logic cell moves right by one site, which changes 11% of them.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr count] % 9} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  lappend case_changes [list [$inst getName] "legalization move" "moved by one site"]
}
