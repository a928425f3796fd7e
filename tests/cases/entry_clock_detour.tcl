# One entry register clocked through a detour of eight buffers, as a misplaced leaf of the tree would be

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[[0-9]+\\?\]\.u_bank\.} [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "case: no entry register found"
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer "case_clock_detour_$stage"]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "case_clock_detour_$stage"]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
$clock_pin disconnect
$clock_pin connect $net
puts "case: clock of [$register getName] passes eight buffers"
