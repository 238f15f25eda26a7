# Setup ECO on the routed top by Vt swap, judged on the flat cluster (sta).
#
# The top alone, with the partition's Liberty views, meets setup; read flat, paths from the
# spine's registers into a partition's input register can miss, since the views' setup at an input
# pin does not carry the partition's own input wiring and hold buffers exactly. This selects top
# cells on the flat paths under ECO_MARGIN and gives them the SLVT flavour of their own cell, whose
# footprint and pins are the same, so the wiring stays as it is.
#
# ECO_PHASE=setup  (slow corner) swaps, round by round, the top's own cells on every path under
#                  ECO_MARGIN, and writes the swaps to ECO_SWAPS as "instance master" lines.
# ECO_PHASE=hold   (fast corner) applies ECO_SWAPS, drops each swap whose cell carries a hold
#                  path under ECO_HOLD_MARGIN at that corner, and writes the kept swaps to
#                  ECO_SWAPS_OUT. The worst hold slack before and after is printed.
#
# The reading (libraries, both netlists, each partition copy's SPEF, the mode's SDC files) is
# scripts/flat_read.tcl's, with the FLAT_* variables. Only top-level cells off the clock network are
# swapped: a partition's cells belong to its own hardened layout. Barred cells (ECO_BARRED, the top flow's DONT_USE_CELLS)
# are never taken. The final timing is judged by sign-off and by the flat timing check, not here.

source $::env(ECO_FLAT_READ)

set phase $::env(ECO_PHASE)
set barred $::env(ECO_BARRED)

proc slvt_cell {cell_name} {
  global barred
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell_name -> stem]} {
    return ""
  }
  set target ${stem}SL
  foreach pattern $barred {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  set found [get_lib_cells -quiet */$target]
  if {$found eq ""} {
    return ""
  }
  return [lindex $found 0]
}

# a leaf cell of the top itself: not a port (whose instance is the top, with an empty name), not a
# partition's cell (whose name holds the hierarchy divider), and with a Liberty cell
proc top_level {inst} {
  set name [get_full_name $inst]
  if {$name eq "" || [string first / $name] >= 0} {
    return 0
  }
  return [expr {[get_property $inst liberty_cell] ne "NULL"}]
}

proc cell_name {inst} {
  return [get_name [get_property $inst liberty_cell]]
}

# worst hold slack of the paths through an instance's output pins
proc hold_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$phase eq "setup"} {
  set margin $::env(ECO_MARGIN)
  set swaps {}
  for {set round 1} {$round <= 20} {incr round} {
    # the worst slack first: a later slack query frees the path ends that find_timing_paths returned
    set worst [sta::worst_slack -max]
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    puts [format "eco_vt: round %d, worst setup slack %.1f ps, %d endpoints under %.1f ps" \
      $round $worst [llength $ends] $margin]
    if {[llength $ends] == 0} {
      break
    }
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        # the clock network's cells stay: their delay moves every register they clock, which the
        # hold pass below, looking at data paths, would not see
        if {[sta::is_clock $pin]} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL" || ![top_level $inst]} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $candidates $name] || [dict exists $swaps $name]} {
          continue
        }
        set swap [slvt_cell [cell_name $inst]]
        if {$swap ne ""} {
          dict set candidates $name [list $inst $swap]
        }
      }
    }
    if {[dict size $candidates] == 0} {
      puts "eco_vt: no top cell left to swap on the paths under the margin"
      break
    }
    dict for {name entry} $candidates {
      lassign $entry inst swap
      replace_cell $inst $swap
      dict set swaps $name [get_name $swap]
    }
    puts "eco_vt: round $round swapped [dict size $candidates] top cells to SLVT"
  }
  set out [open $::env(ECO_SWAPS) w]
  dict for {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  puts [format "eco_vt: setup at %s, %d top cells swapped, worst setup slack %.1f ps" \
    $::env(FLAT_CORNER) [dict size $swaps] [sta::worst_slack -max]]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
} elseif {$phase eq "hold"} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set before [sta::worst_slack -min]
  set fh [open $::env(ECO_SWAPS)]
  set lines [split [string trim [read $fh]] "\n"]
  close $fh
  set applied {}
  foreach line $lines {
    if {[llength $line] != 2} {
      stop "unparsed line in $::env(ECO_SWAPS): $line"
    }
    lassign $line name master
    set inst [get_cells -quiet $name]
    set cell [get_lib_cells -quiet */$master]
    if {$inst eq "" || $cell eq ""} {
      stop "swap $name to $master: no such instance or cell"
    }
    dict set applied $name [list [cell_name $inst] $master]
    replace_cell $inst [lindex $cell 0]
  }
  set kept {}
  set dropped 0
  dict for {name entry} $applied {
    lassign $entry original master
    set inst [get_cells $name]
    set slack [hold_through $inst]
    if {$slack < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      puts [format "eco_vt: keep %s as %s, hold slack through it %.1f ps" $name $original $slack]
      incr dropped
    } else {
      dict set kept $name $master
    }
  }
  set out [open $::env(ECO_SWAPS_OUT) w]
  dict for {name master} $kept {
    puts $out "$name $master"
  }
  close $out
  puts [format "eco_vt: hold at %s, %d swaps kept, %d dropped, worst hold slack %.1f ps before and %.1f ps after" \
    $::env(FLAT_CORNER) [dict size $kept] $dropped $before [sta::worst_slack -min]]
} else {
  stop "ECO_PHASE is $phase, not setup or hold"
}
