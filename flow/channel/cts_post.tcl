# after the clock tree
# Each macro clock pin joins the clock net of the nearest ungated register of its own clock,
# so that the macro is clocked with the registers around it. Then timing is repaired with
# the SDC read again under propagated clocks (post_cts.tcl).
set block [ord::get_db_block]
proc cts_post_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Whether a clock net hangs from the clock port through buffers and inverters only: a net
# behind a clock gate would gate the macro's clock too.
proc cts_post_ungated {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return 0
    }
    set net $next
  }
  return 0
}
# leaf nets: ungated clock nets that drive register clock pins from a clock buffer
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $master
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match {*DF*} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver ne "" && [string match {BUF*} [$driver getName]] && [llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
}
set roots [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]]
if {[llength $roots] != 1} {
  error "cts_post: macro clock pins came from several nets: $roots"
}
set leaves [lmap leaf $leaves {
  if {[cts_post_ungated [lindex $leaf 0] [lindex $roots 0]]} {set leaf} else {continue}
}]
puts "cts_post: [llength $leaves] ungated leaf clock nets"
if {[llength $leaves] == 0} {
  error "cts_post: no ungated leaf clock net found"
}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    error "cts_post: macro clock pin [[$iterm getInst] getName] has no shape"
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [cts_post_center [[$sink getInst] getBBox]] sx sy
      set distance [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "cts_post: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register"
}
source [file join [file dirname [info script]] .. common post_cts.tcl]
