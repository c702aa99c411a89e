# u_lane4 moved 2.2 um east, which widens the channel west of it past 10 um
read_db $::env(CHECK_IN)
set lane [[ord::get_db_block] findInst u_lane4]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 2200}] $y
$lane setPlacementStatus LOCKED
write_db $::env(CHECK_OUT)
