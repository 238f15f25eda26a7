# Setup ECO on the routed partition: cells on paths that miss setup at the slow corner, with the
# extracted parasitics, take the SLVT flavour of their own cell. The flavours share footprint and
# pins, so the wiring stays as it is; only the GDS is written again.
#
# ECO_ODB      routed database, rewritten in place
# ECO_SPEF     its extracted parasitics
# ECO_SDC      the partition's SDC
# ECO_VERILOG  netlist written after the swaps
# ECO_DEF      DEF written after the swaps, from which the GDS is streamed
# ECO_MARGIN   slack in ps below which a path's cells are swapped
# ECO_SLEW_BOUND  slew in ps at this corner over which a pin's driver is swapped
#
# Barred cells are never taken. The run ends when no path is under the margin, when no cell is left
# to swap on the failing paths, or after 20 rounds; the final timing is judged by sign-off, not here.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_{211120,220122,220123}.lib*] {
  read_liberty $library
}
read_liberty $::env(MACRO_VIEWS)/fakeregfile_128x64_ss.lib
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

set db [ord::get_db]
set margin $::env(ECO_MARGIN)
# the flow's barred cells, as in CHANNEL_DONT_USE
set barred {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

proc slvt_master {master} {
  global db barred
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set target ${stem}SL
  foreach pattern $barred {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  set swap [$db findMaster $target]
  if {$swap eq "NULL"} {
    return ""
  }
  return $swap
}

set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set worst [sta::worst_slack_cmd max]
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "eco_vt: round %d, worst setup slack %.1f ps, %d endpoints under %.1f ps" \
    $round [sta::time_sta_ui $worst] [llength $ends] $margin]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst_name [get_full_name [$pin instance]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL" || [dict exists $candidates $inst_name]} {
        continue
      }
      set swap [slvt_master [$inst getMaster]]
      if {$swap ne ""} {
        dict set candidates $inst_name [list $inst $swap]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    puts "eco_vt: no cell left to swap on the failing paths"
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst swap
    $inst swapMaster $swap
    incr swapped
  }
  puts "eco_vt: round $round swapped [dict size $candidates] cells to SLVT"
}
puts [format "eco_vt: %d cells swapped, worst setup slack %.1f ps" $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# clock gate enables
# The clock balance delays the registers that launch into a gate's enable, not the gate's own
# pin, which is clocked earlier than its registers by the gate's delay (channel run 13:
# u_queue.g_entry[13]'s payload gate, -7.6 ps after the swaps above, all its path in SLVT). Where
# an enable still misses, the delay buffer in front of the gate's clock pin takes a slower flavour
# (LVT, then RVT, same footprint), kept only while the gate's registers stay clocked before the
# partition's latest register.
proc eco_latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc eco_gate_registers_latest {gate} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set register_bound [eco_latest_register]
set gate_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  # names first: a swap invalidates the path ends
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend failing [list [get_full_name [$pin instance]] [sta::time_sta_ui [$end slack]]]
    }
  }
  foreach entry $failing {
    lassign $entry gate_name slack
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/CLK]] -filter "direction == output"]
    set buffer [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
    if {$buffer eq "NULL" || ![string match {*_delay_*} [$buffer getName]]} {
      continue
    }
    set old [$buffer getMaster]
    set name [$old getName]
    if {[regexp {^(.*_)SL$} $name -> stem]} {
      set slower [$db findMaster ${stem}L]
    } elseif {[regexp {^(.*_)L$} $name -> stem]} {
      set slower [$db findMaster ${stem}R]
    } else {
      continue
    }
    if {$slower eq "NULL"} {
      continue
    }
    $buffer swapMaster $slower
    if {[eco_gate_registers_latest $gate_name] > $register_bound} {
      $buffer swapMaster $old
      continue
    }
    puts "eco_vt: $gate_name enable at [format %.1f $slack] ps, [$buffer getName] to [$slower getName]"
    incr gate_swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
puts [format "eco_vt: %d gate delay buffers slowed, worst setup slack %.1f ps" $gate_swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# slew
# Channel run 12 left one INVx1 (_62237_, four loads) at 323 ps of slew at SS against sign-off's
# 320, under the route ECO's bound at the typical corner. The driver of each pin over
# ECO_SLEW_BOUND at this corner takes its SLVT flavour, which has the same footprint and pins.
proc eco_slew_violators {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators -digits 1
  }
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
      utl::error FLW 1011 "eco_vt: unparsed line '$line' in the slew report"
    }
    lappend pins $pin_name
  }
  return $pins
}
set_max_transition $::env(ECO_SLEW_BOUND) [current_design]
set slew_swaps 0
set violators [eco_slew_violators]
foreach pin_name $violators {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    utl::error FLW 1010 "eco_vt: slew violator $pin_name has no single pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    set swap [slvt_master [$inst getMaster]]
    if {$swap ne ""} {
      puts "eco_vt: [$inst getName] drives $pin_name over $::env(ECO_SLEW_BOUND) ps;\
        [[$inst getMaster] getName] to [$swap getName]"
      $inst swapMaster $swap
      incr slew_swaps
    }
  }
}
set left [eco_slew_violators]
puts [format "eco_vt: %d pins over %s ps of slew, %d drivers swapped, %d pins over after; worst setup slack %.1f ps" \
  [llength $violators] $::env(ECO_SLEW_BOUND) $slew_swaps [llength $left] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
foreach pin_name $left {
  puts "eco_vt: still over $::env(ECO_SLEW_BOUND) ps: $pin_name"
}
# hold
# ECO_HOLD_SLOWER names registers whose scan hop misses hold at the fast corner in sign-off (this
# session holds the slow corner only). Each takes the next slower flavour of its own cell (SLVT to
# LVT, LVT to RVT, same footprint and pins), which lengthens its clock-to-output, and the run stops
# if that leaves a setup path through the register under ECO_MARGIN.
set hold_names [expr {[info exists ::env(ECO_HOLD_SLOWER)] ? $::env(ECO_HOLD_SLOWER) : ""}]
foreach name $hold_names {
  set inst NULL
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$candidate getName]] eq $name} {
      set inst $candidate
      break
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1012 "eco_vt: no instance $name for the hold swap"
  }
  set old [$inst getMaster]
  set old_name [$old getName]
  if {[regexp {^(.*_)SL$} $old_name -> stem]} {
    set slower [$db findMaster ${stem}L]
  } elseif {[regexp {^(.*_)L$} $old_name -> stem]} {
    set slower [$db findMaster ${stem}R]
  } else {
    utl::error FLW 1013 "eco_vt: $name is $old_name, which has no slower flavour"
  }
  if {$slower eq "NULL"} {
    utl::error FLW 1014 "eco_vt: no slower flavour of $old_name for $name"
  }
  $inst swapMaster $slower
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {[llength $path]} {
      set slack [sta::time_sta_ui [[lindex $path 0] slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst ne "" && $worst < $margin} {
    utl::error FLW 1015 "eco_vt: $name as [$slower getName] leaves setup at [format %.1f $worst] ps"
  }
  puts [format "eco_vt: hold swap %s, %s to %s, setup through it %s ps" $name $old_name [$slower getName] \
    [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}]]
}
puts [format "eco_vt: %d hold swaps, worst setup slack %.1f ps" [llength $hold_names] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(ECO_ODB)
# The netlist leaves out the cells that have no timing view (fill, decap, taps), as the flow's own
# final netlist does.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
write_def $::env(ECO_DEF)
