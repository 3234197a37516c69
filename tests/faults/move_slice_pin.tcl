# Moves one signal pin of the placed slice from the south edge to the north edge

read_db build/rse_slice/repair/repair.odb
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm "cnt_raddr\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set right [$box xMax]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]

# The database is replaced, not rewritten, so that a hard link to it keeps the original.
write_db build/rse_slice/repair/repair.odb.part
file rename -force build/rse_slice/repair/repair.odb.part build/rse_slice/repair/repair.odb
puts "move_slice_pin: [$bterm getName] moved to the north edge"
