# Slew ECO on the routed top by Vt swap (sta), part of the cluster-eco stage.
#
# The flow repairs slew with estimated wires; routed and extracted, a long two-pin net can still
# cross the limit (the ninth top: _20681_/A at 320.1 ps at SS against 320, a BUFx3 driving 115 um).
# The top alone is read as sign-off reads it (the top's netlist, the partition's Liberty view, the
# flow's extracted parasitics, the functional SDC) at the slow corner. Each top-level cell that
# drives a pin over ECO_SLEW_BOUND takes the SLVT flavour of its own cell, whose footprint and pins
# are the same, so the wiring stays as it is. The swaps are written to ECO_SWAPS_OUT as "instance
# master" lines for flow/cluster/eco_vt_apply.tcl; pins still over the bound after the swaps are
# listed, and sign-off judges the result.
#
# ECO_LIBS        the slow corner's Liberty files (patterns), the partition's view among them
# ECO_VERILOG     the top's routed netlist
# ECO_SPEF        the top's extracted parasitics
# ECO_SDC         the SDC files
# ECO_SLEW_BOUND  slew in ps over which a pin's driver is swapped
# ECO_BARRED      cell patterns that are never taken (the top flow's DONT_USE_CELLS)
# ECO_SWAPS_OUT   the swap list written

proc stop {message} {
  puts "eco_slew: FAIL $message"
  exit 1
}
foreach name {ECO_LIBS ECO_VERILOG ECO_SPEF ECO_SDC ECO_SLEW_BOUND ECO_BARRED ECO_SWAPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set bound $::env(ECO_SLEW_BOUND)
set barred $::env(ECO_BARRED)

foreach pattern $::env(ECO_LIBS) {
  set found [glob -nocomplain $pattern]
  if {$found eq ""} {
    stop "no Liberty matches $pattern"
  }
  foreach library $found {
    read_liberty $library
  }
}
foreach file [list $::env(ECO_VERILOG) $::env(ECO_SPEF) {*}$::env(ECO_SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
read_verilog $::env(ECO_VERILOG)
link_design actsched_cluster
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}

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

# pins over the bound, worst first: sta's own slew check with the bound as the design's limit,
# partition pins included, since the partition's views limit every boundary pin
set_max_transition $bound [current_design]
proc over_bound {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set worst {}
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      stop "unparsed slew report line: $line"
    }
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  set over {}
  dict for {name slew} $worst {
    lappend over [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $over]
}

set swaps {}
set left {}
foreach entry [over_bound] {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend left [format "%s %.1f ps (not a cell pin)" $name $slew]
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    lappend left [format "%s %.1f ps (no single driving pin)" $name $slew]
    continue
  }
  set driver [get_cells -of_objects $drivers]
  set driver_name [get_full_name $driver]
  set cell [get_name [get_property $driver liberty_cell]]
  set target [slvt_cell $cell]
  if {[string first / $driver_name] >= 0 || $target eq ""} {
    lappend left [format "%s %.1f ps (driver %s %s has no flavour to take)" $name $slew $driver_name $cell]
    continue
  }
  if {[dict exists $swaps $driver_name]} {
    continue
  }
  replace_cell $driver $target
  dict set swaps $driver_name [get_name $target]
  puts [format "eco_slew: %s %.1f ps, driver %s %s to %s, %.1f ps after" $name $slew $driver_name $cell \
    [get_name $target] [get_property $pin slew_max]]
}

set fh [open $::env(ECO_SWAPS_OUT) w]
dict for {name master} $swaps {
  puts $fh "$name $master"
}
close $fh
set still [over_bound]
foreach entry $still {
  lassign $entry name slew
  puts [format "eco_slew: still over: %s %.1f ps" $name $slew]
}
foreach line $left {
  puts "eco_slew: left: $line"
}
puts [format "eco_slew: %d drivers swapped, %d pins over %s ps after" [dict size $swaps] [llength $still] $bound]
