# Clock gate cloning, before the clock tree
# Sign-off's skew bound counts every clock gate's clock pin as a sink. The tree builder balances a
# gate's registers against the ungated ones, so the gate's own pin is clocked earlier by the
# delay from that pin to its registers: with one ICGx1 in RVT driving 16 to 104 registers through
# buffers, 80 to 90 ps at SS, and the partition's skew was 150 ps against 80 (channel run 7).
# Each gate whose registers number more than ICG_CLONE_GROUP is split by location (halves at the
# median of the longer side, until each group is within the bound); each group gets its own copy
# of the gate, on the same clock, enable and test enable, at the group's centre, so that the
# copy drives its registers over a short wire. Every copy, and every gate, takes the master
# ICG_CLONE_MASTER. Sinks other than registers stay on the original gate.
set block [ord::get_db_block]
set db [ord::get_db]
foreach name {ICG_CLONE_GROUP ICG_CLONE_MASTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "icg_clone: $name is not set"
  }
}
set group_bound $::env(ICG_CLONE_GROUP)
# A gate's group of twelve could still span 67 um of the queue (channel run 11, u_input's hold
# gate, 67.2 ps of clock slew at TT against 60), so a group is also split beyond 24 um.
set group_span [expr {round([ord::microns_to_dbu 24.0])}]
set clone_master [$db findMaster $::env(ICG_CLONE_MASTER)]
if {$clone_master eq "NULL"} {
  utl::error FLW 991 "icg_clone: no master $::env(ICG_CLONE_MASTER)"
}

proc icg_clone_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most $bound sinks within $span on their longer side, by halving at the median of
# the longer side
proc icg_clone_split {sinks bound span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [icg_clone_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $bound && max($dx, $dy) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [icg_clone_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  concat [icg_clone_split $first $bound $span] [icg_clone_split $second $bound $span]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 992 "icg_clone: no clock gate found"
}
# Two groups of interleaved registers can have the same centre. The tree builder keeps only one
# of two sinks at one location and leaves the other clock pin unconnected (channel run 11: the
# copies of g_bank[48]'s and g_bank[50]'s row gates), so each copy takes a free location.
set ::icg_clone_taken {}
proc icg_clone_free {x y step} {
  while {[dict exists $::icg_clone_taken "$x,$y"]} {
    incr x $step
  }
  dict set ::icg_clone_taken "$x,$y" 1
  list $x $y
}

set copies 0
set split 0
foreach gate $gates {
  set gclk [$gate findITerm GCLK]
  set out_net [$gclk getNet]
  if {$out_net eq "NULL"} {
    utl::error FLW 993 "icg_clone: [$gate getName] drives nothing"
  }
  set registers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  $gate swapMaster $clone_master
  set groups [icg_clone_split $registers $group_bound $group_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr split
  set inputs {}
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 994 "icg_clone: [$gate getName]/$pin is unconnected"
    }
    dict set inputs $pin $net
  }
  # the first group stays on the gate, which moves to its centre
  set index 0
  foreach group $groups {
    set cx 0.0
    set cy 0.0
    foreach iterm $group {
      lassign [icg_clone_xy $iterm] x y
      set cx [expr {$cx + double($x) / [llength $group]}]
      set cy [expr {$cy + double($y) / [llength $group]}]
    }
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $clone_master "[$gate getName]_clone_$index"]
      dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$out_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [icg_clone_free [expr {int($cx - [$clone_master getWidth] / 2)}] \
      [expr {int($cy - [$clone_master getHeight] / 2)}] [$clone_master getWidth]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 995 "icg_clone: [llength $gates] clock gates to $::env(ICG_CLONE_MASTER), $split split, $copies copies, at most $group_bound registers each"

# scan-enable leaf nets
# Placement's repair buffers scan_en for its estimated wires. A leaf buffer of channel run 11
# drove 80 SE pins spread over the queue, and read 553 ps of slew at SS once routed (320 ps
# allowed). Each buffer that drives only SE pins is split like the gates above, into copies of the
# same buffer on the same input net, at most 24 pins within 24 um each.
set leaf_copies 0
set leaf_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set pins {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend pins $iterm
    } else {
      incr other
    }
  }
  if {$driver eq "" || $other > 0 || [llength $pins] == 0 || ![string match {BUF*} [[$driver getMaster] getName]]} {
    continue
  }
  set groups [icg_clone_split $pins 24 $group_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr leaf_split
  set master [$driver getMaster]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  if {$input eq "" || $input eq "NULL"} {
    utl::error FLW 996 "icg_clone: scan-enable buffer [$driver getName] has no input net"
  }
  set index 0
  foreach group $groups {
    set cx 0.0
    set cy 0.0
    foreach iterm $group {
      lassign [icg_clone_xy $iterm] x y
      set cx [expr {$cx + double($x) / [llength $group]}]
      set cy [expr {$cy + double($y) / [llength $group]}]
    }
    if {$index == 0} {
      set inst $driver
    } else {
      set inst [odb::dbInst_create $block $master "[$driver getName]_split_$index"]
      [$inst findITerm $input_pin] connect $input
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      [$inst findITerm $output_pin] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr leaf_copies
    }
    lassign [icg_clone_free [expr {int($cx - [$master getWidth] / 2)}] \
      [expr {int($cy - [$master getHeight] / 2)}] [$master getWidth]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 997 "icg_clone: $leaf_split scan-enable leaf nets split, $leaf_copies buffer copies"

# The copies share their gate's enable and test-enable nets, which the placement's repair had
# buffered for one gate: channel run 8, routed, read up to 357.8 ps of slew at SS on copies' SE
# pins (28 pins over sign-off's 320 ps). Those nets are repaired again here, before the tree.
estimate_parasitics -placement
repair_design_helper
