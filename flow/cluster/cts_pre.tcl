# Clock wires go on M5 (about 19 ohm/um), not at the platform's estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# partition clock pins
# The tree builder would put the eight partitions on a macro tree of their own. Their clock pins
# come off the root net here and get the spine trunk after the tree (cts_post.tcl), so that the
# tree builder balances only the top's own registers and clock gates.
set block [ord::get_db_block]
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 971 "the root clock mux u_clock_mux.u_mux is missing"
}
set ::clock_root_net [[$mux findITerm Y] getNet]

set ::partition_clock_pins {}
foreach iterm [$::clock_root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_clock_pins $iterm
  }
}
foreach iterm $::partition_clock_pins {
  $iterm disconnect
}
if {[llength $::partition_clock_pins] != 8} {
  utl::error FLW 972 "[llength $::partition_clock_pins] partition clock pins on [$::clock_root_net getName], not 8"
}
utl::info FLW 973 "8 partition clock pins taken off [$::clock_root_net getName]"

# clock gates
# Each clock gate is split by location into copies of at most ICG_CLONE_GROUP registers (the
# partition's script, flow/channel/icg_clone.tcl), and the tree builder builds only the trees of
# the column groups below (CTS_ARGS: -clk_nets), so that each copy drives its registers itself.
source [file join [file dirname [info script]] .. channel icg_clone.tcl]

# clock gates left whole
# icg_clone.tcl moves a gate only when it splits it. A gate of 16 registers or fewer stays where
# placement put it: on the twelfth top the notice lanes' tag gates stood up to 76 um from their
# sixteen registers, which read up to 88.4 ps of clock slew at TT in sign-off (60 allowed). Each
# gate whose registers' centre lies more than CLUSTER_GATE_CENTRE_DISTANCE um away moves to a free
# location there, as the copies do.
set centre_bound [expr {round([ord::microns_to_dbu $::env(CLUSTER_GATE_CENTRE_DISTANCE)])}]
set centred 0
foreach gate [$block getInsts] {
  if {![string match {ICG*} [[$gate getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach iterm $registers {
    lassign [icg_clone_xy $iterm] x y
    set cx [expr {$cx + double($x) / [llength $registers]}]
    set cy [expr {$cy + double($y) / [llength $registers]}]
  }
  lassign [icg_clone_xy [$gate findITerm GCLK]] gx gy
  if {abs($gx - $cx) + abs($gy - $cy) <= $centre_bound} {
    continue
  }
  set master [$gate getMaster]
  lassign [icg_clone_free [expr {int($cx - [$master getWidth] / 2)}] \
    [expr {int($cy - [$master getHeight] / 2)}] [$master getWidth]] x y
  utl::info FLW 967 "[$gate getName] ([llength $registers] registers) moves\
    [format %.1f [ord::dbu_to_microns [expr {round(abs($gx - $cx) + abs($gy - $cy))}]]] um to their centre"
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr centred
}
utl::info FLW 966 "$centred whole clock gates moved to their registers' centre"

# column groups
# The top's registers and clock gates are grouped by the nearest partition column, and each
# group gets a tree of its own from a root buffer at that column's trunk tap (CTS_ARGS lists the
# group nets). cts_post.tcl hangs each root on the tap that also drives the column's two
# partition clock pins, so that the trunk's wire is common to both and scales alike between
# corners. Behind the mux at the west edge, the ninth top's register branch was mostly cell
# delay and kept 0.61 of its SS insertion at FF, the partitions' sinks behind the trunk 0.73.
set group_master [[ord::get_db] findMaster $::env(CLUSTER_GROUP_BUFFER)]
if {$group_master eq "NULL"} {
  utl::error FLW 969 "no master $::env(CLUSTER_GROUP_BUFFER)"
}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[$block findInst u_channel$column] findITerm clk] getAvgXY] ok north_x north_y
  lassign [[[$block findInst u_channel[expr {$column + 4}]] findITerm clk] getAvgXY] ok south_x south_y
  lappend column_x [expr {($north_x + $south_x) / 2}]
  set spine_y [expr {($north_y + $south_y) / 2}]
}
set group_sinks {{} {} {} {}}
foreach iterm [$::clock_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  lset group_sinks $nearest [linsert [lindex $group_sinks $nearest] end $iterm]
}
for {set column 0} {$column < 4} {incr column} {
  set group_net [odb::dbNet_create $block clock_group_$column]
  $group_net setSigType CLOCK
  set root [odb::dbInst_create $block $group_master clock_group_root_$column]
  [$root findITerm A] connect $::clock_root_net
  [$root findITerm Y] connect $group_net
  foreach iterm [lindex $group_sinks $column] {
    $iterm disconnect
    $iterm connect $group_net
  }
  $root setLocation [expr {int([lindex $column_x $column] - [$group_master getWidth] / 2)}] [expr {int($spine_y)}]
  $root setPlacementStatus PLACED
  utl::info FLW 968 "clock group $column: [llength [lindex $group_sinks $column]] sinks"
}
