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
set clone_master [$db findMaster $::env(ICG_CLONE_MASTER)]
if {$clone_master eq "NULL"} {
  utl::error FLW 991 "icg_clone: no master $::env(ICG_CLONE_MASTER)"
}

proc icg_clone_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most $bound sinks, by halving at the median of the longer side
proc icg_clone_split {sinks bound} {
  if {[llength $sinks] <= $bound} {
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
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [icg_clone_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  concat [icg_clone_split $first $bound] [icg_clone_split $second $bound]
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
  set groups [icg_clone_split $registers $group_bound]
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

# The copies share their gate's enable and test-enable nets, which the placement's repair had
# buffered for one gate: channel run 8, routed, read up to 357.8 ps of slew at SS on copies' SE
# pins (28 pins over sign-off's 320 ps). Those nets are repaired again here, before the tree.
estimate_parasitics -placement
repair_design_helper
