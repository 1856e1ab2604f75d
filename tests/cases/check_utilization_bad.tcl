# Damaged tile for the outline and utilization check

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Take ten rows off the north side of the core, and as much off the die
set shrink [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set core_top [[$block getCoreArea] yMax]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $core_top - $shrink} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $shrink}]]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $shrink}]]
puts "bad: removed $removed rows and 2.7 um of the die"

write_db $::env(BAD_OUTPUT)
