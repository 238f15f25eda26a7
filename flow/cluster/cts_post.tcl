set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CLUSTER_TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(CLUSTER_DELAY_BUFFER)]

proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    utl::error FLW 974 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

# long leaf nets
# The tree builder gave a few leaf buffers sinks over 150 um apart, where the top's registers are
# sparse: on the second routed top the leaf net clknet_leaf_8_core_clk_regs (eight sinks from
# x = 7 to 161 um, its buffer at 60 um) gave 84.6 ps of clock slew at TT against 60. A leaf net
# whose sinks span more than CLUSTER_LEAF_SPAN (half-perimeter) is split at the median of its
# longer side, and the far half gets a copy of the leaf buffer at its centre, driven from the same
# net as the original, until every part is within the span. Both halves keep one buffer level.
proc leaf_sinks_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc split_leaf {buffer sinks span depth} {
  lassign [leaf_sinks_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return 0
  }
  if {$depth > 6} {
    utl::error FLW 981 "[$buffer getName]: leaf net still spans more than the limit after six splits"
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set far [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  # the half that holds the original buffer's side keeps it
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set input_net [[$buffer findITerm A] getNet]
  set name "[$buffer getName]_split"
  set n 0
  while {[$block findInst ${name}_$n] ne "NULL"} {
    incr n
  }
  set copy [odb::dbInst_create $block $master ${name}_$n]
  [$copy findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_${n}_clk]
  $output_net setSigType CLOCK
  [$copy findITerm Y] connect $output_net
  set cx 0.0
  set cy 0.0
  foreach iterm $far {
    lassign [pin_xy $iterm] x y
    set cx [expr {$cx + $x / [llength $far]}]
    set cy [expr {$cy + $y / [llength $far]}]
    $iterm disconnect
    $iterm connect $output_net
  }
  $copy setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  set nx 0.0
  set ny 0.0
  foreach iterm $near {
    lassign [pin_xy $iterm] x y
    set nx [expr {$nx + $x / [llength $near]}]
    set ny [expr {$ny + $y / [llength $near]}]
  }
  $buffer setLocation [expr {int($nx - [$master getWidth] / 2)}] [expr {int($ny)}]
  expr {1 + [split_leaf $buffer $near $span [expr {$depth + 1}]] + [split_leaf $copy $far $span [expr {$depth + 1}]]}
}
set leaf_span [ord::microns_to_dbu $::env(CLUSTER_LEAF_SPAN)]
set leaf_copies 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match {clknet_leaf_*} [$net getName]]} {
    continue
  }
  set buffer ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
    continue
  }
  set copies [split_leaf $buffer $sinks $leaf_span 0]
  if {$copies > 0} {
    incr leaf_nets
    incr leaf_copies $copies
  }
}
utl::info FLW 980 "$leaf_copies leaf buffer copies on $leaf_nets leaf nets over $::env(CLUSTER_LEAF_SPAN) um"

# root at the west edge
# The tree builder moves the mux towards the middle of its loads and buffers the wires from the
# clock ports to it. The mux goes back beside the clk port and those buffers go, so that the
# ports drive the mux directly.
set mux [$block findInst u_clock_mux.u_mux]
proc strip_port_buffers {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 977 "[$net getName] leads to [[$iterm getInst] getName] from no port"
    }
    set input_net [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input_net
    set net $input_net
  }
}
strip_port_buffers [$mux findITerm A1]
strip_port_buffers [$mux findITerm B1]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set mux_x [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}]
set mux_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$mux setLocation $mux_x $mux_y
[$block findInst u_clock_mux.u_select_inv] setLocation $mux_x [expr {$mux_y + [ord::microns_to_dbu 0.27]}]

# The mux is on every clock path, and its RVT cell costs about 25 ps of insertion over SLVT.
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]

lassign [pin_xy [$mux findITerm Y]] mux_x mux_y
# The tree builder buffers the net from the mux to the group roots as well: those buffers go.
set group_roots {}
for {set column 0} {$column < 4} {incr column} {
  set root [$block findInst clock_group_root_$column]
  if {$root eq "NULL"} {
    utl::error FLW 967 "clock group root $column is missing"
  }
  set net [[$root findITerm A] getNet]
  while {$net ne $::clock_root_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      utl::error FLW 965 "clock group root $column is not driven from [$::clock_root_net getName]"
    }
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  lappend group_roots $root
}

# spine trunk
# One trunk runs from the mux along the spine centre line to its midpoint between the partition
# columns, splits west and east, and again to each column, where one buffer drives the north
# and the south partition's clock pin and the root of the column's group of the top's registers.
# Equal branches balance the eight pins.
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set north [[$block findInst u_channel$column] findITerm clk]
  set south [[$block findInst u_channel[expr {$column + 4}]] findITerm clk]
  lassign [pin_xy $north] north_x north_y
  lassign [pin_xy $south] south_x south_y
  lappend columns [list [expr {($north_x + $south_x) / 2}] $north $south]
  set spine_y [expr {($north_y + $south_y) / 2}]
}
set west_x [expr {([lindex $columns 0 0] + [lindex $columns 1 0]) / 2}]
set east_x [expr {([lindex $columns 2 0] + [lindex $columns 3 0]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

set trunk_length [expr {abs($middle_x - $mux_x) + abs($spine_y - $mux_y)}]
set step [ord::microns_to_dbu $::env(CLUSTER_TRUNK_STEP)]
set repeaters [expr {max(1, int(ceil($trunk_length / double($step))))}]
set net $::clock_root_net
for {set i 0} {$i < $repeaters} {incr i} {
  set fraction [expr {double($i) / $repeaters}]
  set net [clock_buffer $buffer_master clock_trunk_$i [expr {$mux_x + $fraction * ($middle_x - $mux_x)}] \
    [expr {$mux_y + $fraction * ($spine_y - $mux_y)}] $net]
}
set middle_net [clock_buffer $buffer_master clock_trunk_middle $middle_x $spine_y $net]
set west_net [clock_buffer $buffer_master clock_trunk_west $west_x $spine_y $middle_net]
set east_net [clock_buffer $buffer_master clock_trunk_east $east_x $spine_y $middle_net]
foreach column {0 1 2 3} half_net [list $west_net $west_net $east_net $east_net] {
  lassign [lindex $columns $column] x north south
  set column_net [clock_buffer $buffer_master clock_column_$column $x $spine_y $half_net]
  $north connect $column_net
  $south connect $column_net
  set root [lindex $group_roots $column]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $column_net
}
utl::info FLW 975 "spine trunk: $repeaters repeaters to the midpoint, 7 branch buffers"
# The trunk nets keep the default routing rule. At twice the width and spacing (second routed top)
# the detailed router left 63 'rect only' markers on M4 and M5 at the trunk's wires and 4 M5
# spacing markers at the partition clock pins, 67 violations after six passes.

# gated branch balance
# The tree builder gives each clock gate a tree of its own and does not balance them against each
# other, so the groups behind the gates arrive up to 100 ps apart. Each gate whose registers are
# clocked early gets delay buffers in front of its clock pin, up to the latest group. The
# ungated registers count as groups too, one for each leaf buffer that drives no gate:
# with the gates split and driving their registers directly, the ungated registers were the
# earliest sinks (373.3 ps at SS against 488.7 for the latest, cluster_r4's placement), and
# such a leaf buffer gets its delay buffers in front of its input.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match {ICG*} $master]} {
      return $driver
    }
    if {![string match {BUF*} $master] || [regexp {^clock_group} [$driver getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# the leaf buffer of an ungated register's net, if that buffer drives no clock gate and no
# partition (registers, and clock inverters for the registers on the falling edge)
proc ungated_leaf_of {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ([string match {ICG*} [$master getName]] || [$master isBlock])} {
      return ""
    }
  }
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]
      || [regexp {^clock_(group|trunk|column)} [$driver getName]]} {
    return ""
  }
  return $driver
}
# the column group that clocks a net or an instance, by its drivers up to the group's root
proc group_of_net {net} {
  for {set depth 0} {$depth < 48} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_group_root_(\d)$} [$driver getName]  -> column]} {
      return $column
    }
    set input [$driver findITerm [expr {[string match {ICG*} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc group_of_inst {inst} {
  set input [$inst findITerm [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  group_of_net [$input getNet]
}
source /opt/signoff/sdc.tcl
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set gate_arrivals {}
set gate_of_net {}
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $gate_of_net $net]} {
    dict set gate_of_net $net [clock_gate_of $net]
  }
  set gate [dict get $gate_of_net $net]
  if {$gate eq ""} {
    set gate [ungated_leaf_of $net]
    dict set gate_of_net $net $gate
  }
  if {$gate ne ""} {
    dict lappend gate_arrivals $gate [sta::time_sta_ui [dict get $corners slow]]
  }
}
set latest {}
dict for {gate values} $gate_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set gate_arrivals $gate $mean
  set group [group_of_inst $gate]
  if {![dict exists $latest $group] || $mean > [dict get $latest $group]} {
    dict set latest $group $mean
  }
}
set step $::env(CLUSTER_GATE_DELAY_STEP)
set added 0
dict for {gate mean} $gate_arrivals {
  set count [expr {int(round(([dict get $latest [group_of_inst $gate]] - $mean) / $step))}]
  set clock_pin [$gate findITerm [expr {[string match {ICG*} [[$gate getMaster] getName]] ? "CLK" : "A"}]]
  lassign [pin_xy $clock_pin] x y
  for {set i 0} {$i < $count} {incr i} {
    set input_net [$clock_pin getNet]
    $clock_pin disconnect
    set name "[$gate getName]_delay_$i"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    $clock_pin connect [clock_buffer $delay_master $name $x $y $input_net]
    incr added
  }
}
utl::info FLW 978 [format "%d delay buffers before %d clock gates and ungated leaf buffers, latest in each group %s" \
  $added [dict size $gate_arrivals] [lmap {group value} $latest {format "%s %.1f ps" $group $value}]]
estimate_parasitics -placement

# delay to match the partitions
# Each group's root gets delay buffers in front of it, one at a time, until the group's
# registers are clocked CLUSTER_REGISTER_OFFSET ps after its column's partition clock pins at the
# slow corner.
proc column_pin_arrival {column} {
  set total 0.0
  foreach n [list $column [expr {$column + 4}]] {
    set vertex [lindex [[sta::find_pin u_channel$n/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk slow]] / 2.0}]
  }
  return $total
}
proc group_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  set group_of_net {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $group_of_net $net]} {
      dict set group_of_net $net [group_of_net $net]
    }
    set group [dict get $group_of_net $net]
    if {$group eq ""} {
      continue
    }
    dict lappend sums $group [sta::time_sta_ui [dict get $corners slow]]
  }
  set result {}
  dict for {group values} $sums {
    dict set result $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}
set target $::env(CLUSTER_REGISTER_OFFSET)
set chain_length {0 0 0 0}
for {set round 0} {$round < 40} {incr round} {
  set arrivals [group_arrivals]
  set short 0
  for {set column 0} {$column < 4} {incr column} {
    if {![dict exists $arrivals $column]} {
      utl::error FLW 966 "no register of clock group $column is clocked"
    }
    set pin_arrival [column_pin_arrival $column]
    set offset [expr {[dict get $arrivals $column] - $pin_arrival}]
    utl::info FLW 976 [format "group %d, %d delay buffers: partition pins %.1f ps, registers %.1f ps, offset %.1f ps" \
      $column [lindex $chain_length $column] $pin_arrival [dict get $arrivals $column] $offset]
    if {$offset >= $target - 10.0} {
      continue
    }
    incr short
    set root [lindex $group_roots $column]
    set root_pin [$root findITerm A]
    lassign [pin_xy $root_pin] x y
    set input_net [$root_pin getNet]
    $root_pin disconnect
    $root_pin connect [clock_buffer $delay_master clock_group_delay_${column}_[lindex $chain_length $column] $x $y $input_net]
    lset chain_length $column [expr {[lindex $chain_length $column] + 1}]
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}

# timing repair
# Port budgets follow the built tree, so the SDC is read again with propagated clocks.
global_connect
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# The tree builder clocks the registers behind clock gates and the ungated ones up to 100 ps
# apart, so the scan hops between them need more hold buffers than the default cap allows.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
