read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# west column macro turned so that its pins face the core edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort -dictionary $macros] 0]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

# a request pin moved to the command edge
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

write_db $::env(CHECK_ODB)
