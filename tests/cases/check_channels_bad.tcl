# Damaged top for the channel check

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Move tile 3 one micron east
set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM
puts "bad: moved u_tile3 1 um east"

write_db $::env(BAD_OUTPUT)
