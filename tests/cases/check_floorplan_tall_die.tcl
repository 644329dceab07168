# Placed top with its die 6 um taller, so that the outline is no longer 1.5:1

read_db build/tru/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 6 * [$block getDbUnitsPerMicron]}]]
file mkdir build/cases
write_db build/cases/tru_tall_die.odb
