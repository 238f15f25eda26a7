read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]

# M9 straps of each supply net
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "$name is not in the database"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    utl::error FLW 962 "$name has no M9 straps"
  }
}

# bump footprints
# A point every 3.2 um along the middle of each strap under the pad stands for the bump's contact.
set stream [open $::env(CLUSTER_BUMPS)]
gets $stream header
if {$header ne "name,net,x_um,y_um,pad_um"} {
  utl::error FLW 963 "unexpected bump map header: $header"
}
set points {VDD {} VSS {}}
set step 3.2
while {[gets $stream line] >= 0} {
  lassign [split $line ,] bump net x y pad
  set half [expr {$pad / 2.0}]
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap left bottom right top
    if {$right <= $x - $half || $left >= $x + $half || $top <= $y - $half || $bottom >= $y + $half} {
      continue
    }
    set middle [expr {($left + $right) / 2.0}]
    if {abs($middle - $x) > $half} {
      continue
    }
    for {set offset [expr {-$half + $step / 2.0}]} {$offset < $half} {set offset [expr {$offset + $step}]} {
      set point_y [expr {$y + $offset}]
      if {$point_y > $bottom && $point_y < $top} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $middle $point_y]
        incr found
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 964 "bump $bump ($net) covers no M9 strap of its net"
  }
}
close $stream

set out [open $::env(CLUSTER_SOURCES) w]
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
  puts $out "$net = \["
  puts $out "  [join [dict get $points $net] ",\n  "],"
  puts $out "\]"
}
close $out
utl::info FLW 965 "Feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"
