# Top floorplan with a wide channel, a lane out of its row and a lane turned the wrong way

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the east column of the south row 3 um further east, so the channel west of it is about 15 um wide
set lane [$block findInst u_lane6]
$lane setPlacementStatus PLACED
set origin [$lane getOrigin]
$lane setOrigin [expr {[lindex $origin 0] + 3 * $dbu}] [lindex $origin 1]
$lane setPlacementStatus FIRM

# Turn lane 3 to R0, facing away from the spine
set lane [$block findInst u_lane3]
$lane setPlacementStatus PLACED
$lane setOrient R0
$lane setPlacementStatus FIRM

write_db $::env(BAD_ODB)
