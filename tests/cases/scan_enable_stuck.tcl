# Scan enable of the first flop of chain 3 tied low, as if its branch of the enable tree were lost

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "case: no scan flop found behind scan_in\[3\]"
  }
  set net $next
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set tie_net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $tie_net
set enable [$first findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "case: scan enable of [$first getName] tied low"
