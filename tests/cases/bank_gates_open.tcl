# Test enable of every bank clock gate tied high, so that dark banks keep their clock

set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] case_bank_gate_tie]
set tie_net [odb::dbNet_create $block case_bank_gates_open]
[$tie findITerm H] connect $tie_net
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {u_bank\.u_bank_gate\.} [$inst getName]] || ![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $tie_net
  incr gates
}
if {$gates == 0} {
  error "case: no bank clock gate found"
}
puts "case: $gates bank clock gates held open"
