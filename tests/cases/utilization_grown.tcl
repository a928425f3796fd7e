# Repair buffers worth 3% of the core added to the layout, as a timing repair that ran away might leave

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set target [expr {0.03 * [$core dx] * [$core dy]}]
set added 0.0
for {set count 0} {$added < $target} {incr count} {
  odb::dbInst_create $block $buffer "case_repair_buffer_$count"
  set added [expr {$added + double([$buffer getWidth]) * [$buffer getHeight]}]
}
puts "case: $count buffers added"
