# after the clock tree
# every clock gate's and register's clock pin must be on a net after the tree
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(ICG|SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      lappend unclocked "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unclocked] > 0} {
  error "cts_post: [llength $unclocked] clock pins left unconnected by the tree: [lrange $unclocked 0 4]"
}
# Each macro's clock pins get a clock buffer of their own at the level of the nearest ungated
# leaf buffer, so that the macro is clocked with the registers around it. Then timing is
# repaired with the SDC read again under propagated clocks (post_cts.tcl).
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
# Each macro gets a clock buffer of its own, driven from the net one level above its nearest
# ungated leaf, so that it is clocked like the registers around it. Hung on a leaf net itself,
# a macro's two pins and a wire of up to 37 um made that leaf the slowest of the tree (382.6 ps
# at the read clock, slews up to 384 ps at TT) and its buffer the worst point of the supply.
set macros {}
foreach entry $::macro_clock_pins {
  set inst [[lindex $entry 0] getInst]
  dict lappend macros [$inst getName] [lindex $entry 0]
}
set count 0
dict for {name iterms} $macros {
  set macro [[lindex $iterms 0] getInst]
  set px 0
  set py 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "cts_post: macro clock pin $name/[[$iterm getMTerm] getName] has no shape"
    }
    set px [expr {$px + $x / [llength $iterms]}]
    set py [expr {$py + $y / [llength $iterms]}]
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
  # the leaf's buffer and the net that drives it
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq ""} {
    error "cts_post: the leaf buffer [$leaf_buffer getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # beside the pins, outside the macro; detailed placement makes the site legal
  set box [$macro getBBox]
  set width [[$leaf_buffer getMaster] getWidth]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set bx [expr {[$box xMin] - 2 * $width}]
  } else {
    set bx [expr {[$box xMax] + $width}]
  }
  $buffer setLocation [expr {int($bx)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $name clock pins on clkbuf_macro_$count, driven from [$parent getName]\
    (above [$leaf_buffer getName], whose registers lie\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from the pins)"
  incr count
}
global_connect
source [file join [file dirname [info script]] .. common post_cts.tcl]
