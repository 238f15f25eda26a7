set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# score macros in bank order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  utl::error FLW 911 "expected 8 score macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# arrangement
# Pins are on the macro's west edge, so the west column is mirrored (MY) to face the queue.
# Columns of four need the core to be 136 um tall. Below that each column takes three, and the
# last two stand face to face at the command edge, 10.8 um apart for their pins and hold buffers.
set west_x $core_left
set east_x [expr {$core_right - $macro_width}]
if {$core_height >= 136.0} {
  set per_column 4
} else {
  set per_column 3
}
set column_height [expr {$per_column * $macro_height}]
set top_y [expr {$core_top - floor(($core_height - $column_height) / 2.0 / 0.27) * 0.27}]
if {$per_column == 3} {
  set top_y $core_top
}
set sites {}
for {set i 0} {$i < $per_column} {incr i} {
  set y [expr {$top_y - ($i + 1) * $macro_height}]
  lappend sites [list $west_x $y MY]
}
for {set i 0} {$i < $per_column} {incr i} {
  set y [expr {$top_y - ($i + 1) * $macro_height}]
  lappend sites [list $east_x $y R0]
}
if {$per_column == 3} {
  set middle [expr {($core_left + $core_right) / 2.0}]
  lappend sites [list [expr {$middle - 5.4 - $macro_width}] $core_bottom MY]
  lappend sites [list [expr {$middle + 5.4}] $core_bottom R0]
}
utl::info FLW 912 "Score macros in columns of $per_column, core height [format %.2f $core_height] um"

foreach name $macros site $sites {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# room for hold buffers
# A partial blockage 4 um wide beside each pin edge holds placement there to half density,
# which leaves sites for about five hold buffers on every macro input.
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [ord::microns_to_dbu 4.0]}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [ord::microns_to_dbu 4.0]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 50.0
}
