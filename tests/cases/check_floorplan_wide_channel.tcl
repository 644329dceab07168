# Placed top with the filter 5 um lower, so that the channel above it is wider than allowed

read_db build/tru/3_place.odb
set block [ord::get_db_block]
set filter [$block findInst u_filter]
lassign [$filter getLocation] x y
$filter setPlacementStatus PLACED
$filter setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
$filter setPlacementStatus FIRM
file mkdir build/cases
write_db build/cases/tru_wide_channel.odb
