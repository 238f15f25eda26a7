read_db $::env(OUTLINE_SOURCE_ODB)
set block [ord::get_db_block]

# one width step and one height step off the north-east corner, the core unchanged
set die [$block getDieArea]
set width_step [expr {round([ord::microns_to_dbu 0.432])}]
set height_step [expr {round([ord::microns_to_dbu 0.54])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $width_step}] \
  [expr {[$die yMax] - $height_step}]]

write_db $::env(OUTLINE_FAULT_ODB)
