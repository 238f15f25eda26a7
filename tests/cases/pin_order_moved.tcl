read_db $::env(PIN_SOURCE_ODB)
set block [ord::get_db_block]

# req_valid four M5 tracks east along the spine edge
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round([ord::microns_to_dbu 0.192])}]
set x [expr {[$box xMin] + $shift}]
set y [$box yMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]

write_db $::env(PIN_FAULT_ODB)
