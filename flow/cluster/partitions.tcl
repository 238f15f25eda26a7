set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]

set master [[$block findInst u_channel0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# rows
# The partitions fill the core east of the front end. The south row sits CLUSTER_EDGE_GAP above the
# core edge with its spine edge up, and the north row is mirrored (MX) across the spine, so both
# command edges face the die edge and both spine edges face the spine.
set row_length [expr {4 * $partition_width + 3 * $::env(CLUSTER_CHANNEL_WIDTH)}]
set east [expr {$core_left + $core_width - $::env(CLUSTER_EAST_GAP)}]
set west [expr {floor(($east - $row_length) / 0.432) * 0.432}]
set south_y [expr {round(($core_bottom + $::env(CLUSTER_EDGE_GAP)) / 0.27) * 0.27}]
set north_y [expr {$south_y + $partition_height + $::env(CLUSTER_SPINE_HEIGHT)}]
if {$north_y + $partition_height > $core_bottom + $core_height + 1e-6} {
  utl::error FLW 943 "the north row does not fit the core"
}

set step [expr {round(($partition_width + $::env(CLUSTER_CHANNEL_WIDTH)) / 0.432) * 0.432}]
for {set n 0} {$n < 8} {incr n} {
  set inst [$block findInst u_channel$n]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "u_channel$n is not in the netlist"
  }
  set x [expr {$west + ($n % 4) * $step}]
  if {$n < 4} {
    place_macro -macro_name u_channel$n -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name u_channel$n -location [list $x $south_y] -orientation R0
  }
}

# plan for the bump map and the drop estimate
set plan [open $::env(RESULTS_DIR)/cluster_plan.json w]
set die [$block getDieArea]
puts $plan "\{"
puts $plan [format "  \"die\": \[%.3f, %.3f\]," [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set boxes {}
for {set n 0} {$n < 8} {incr n} {
  set box [[$block findInst u_channel$n] getBBox]
  lappend boxes [format "\[%.3f, %.3f, %.3f, %.3f\]" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $plan "  \"partitions\": \[[join $boxes {, }]\]"
puts $plan "\}"
close $plan
