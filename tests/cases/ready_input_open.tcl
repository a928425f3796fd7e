# The register behind disp_ready with its D pin left open, so it never leaves the unknown state

set block [ord::get_db_block]
set frontier [list [[$block findBTerm disp_ready] getNet]]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set register $inst
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    if {$register ne ""} break
  }
  set frontier $next
}
if {$register eq ""} {
  error "case: no register found behind disp_ready"
}

[$register findITerm D] disconnect
puts "case: D of [$register getName] left open"
