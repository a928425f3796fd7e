# One inverter that the ECO resized goes back to its banned x13 master.
set block [ord::get_db_block]
set inst [$block findInst rebuffer2135]
$inst swapMaster [[ord::get_db] findMaster INVx13_ASAP7_75t_R]
