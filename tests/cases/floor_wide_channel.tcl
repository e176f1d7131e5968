read_db $::env(FLOOR_IN)
set block [ord::get_db_block]
set lane [$block findInst u_lane0]
if {$lane eq "NULL"} {
  error "$::env(FLOOR_IN) has no u_lane0"
}

# 2.4 um north widens the channel between u_lane0 and u_lane1 to about 14.4 um
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + round(2.4 * [$block getDbUnitsPerMicron])}]
write_db $::env(FLOOR_BAD_OUT)
