# Top with a wide channel

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move tile 3 into the hub, leaving 20 um between it and tile 2
set tile [$block findInst u_tile_03]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 20 * $dbu}] $y
puts "fault: u_tile_03 moved 20 um east"
write_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
