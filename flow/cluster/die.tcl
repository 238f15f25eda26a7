set block [ord::get_db_block]

# partitions and the top's own cells
set partitions {}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions [$inst getName]
    set partition_master $master
  } else {
    set top_area [expr {$top_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set expected {}
for {set n 0} {$n < 8} {incr n} {
  lappend expected u_channel$n
}
if {[lsort $partitions] ne $expected} {
  utl::error FLW 941 "the netlist's blocks are {$partitions}, not u_channel0 to u_channel7"
}
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# die
# Two rows of four partitions around the spine set the size. The front end at the west end of the
# spine widens only if the spine and its west column cannot hold the top's cells at
# CLUSTER_UTILIZATION percent.
set margin $::env(CLUSTER_MARGIN)
set spine $::env(CLUSTER_SPINE_HEIGHT)
set channel $::env(CLUSTER_CHANNEL_WIDTH)
set row_length [expr {4 * $partition_width + 3 * $channel}]
set height [expr {2 * $margin + 2 * $::env(CLUSTER_EDGE_GAP) + 2 * $partition_height + $spine}]
set height [expr {ceil($height / 0.54 - 1e-6) * 0.54}]
set needed [expr {$top_area * 100.0 / $::env(CLUSTER_UTILIZATION)}]
set front_end [expr {max($::env(CLUSTER_FRONT_END_WIDTH), ($needed - $spine * $row_length) / ($height - 2 * $margin))}]
set front_end [expr {ceil($front_end / 0.432 - 1e-6) * 0.432}]
set width [expr {2 * $margin + $front_end + $row_length + $::env(CLUSTER_EAST_GAP)}]
set width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 942 [format "Top cells %.0f um2, partition %.3f x %.3f um, front end %.3f um wide, die %.3f x %.3f um" \
  $top_area $partition_width $partition_height $front_end $width $height]
