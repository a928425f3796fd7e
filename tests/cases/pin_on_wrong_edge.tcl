# Bad floorplan for check_floorplan: one dispatch pin moved from the north edge to the south
set bterm [[ord::get_db_block] findBTerm {disp_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
