# a point-stream pin moved to the south edge and the weight memory turned half round
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm pt_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 200}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
