set failures 0
proc fail {message} {
  incr ::failures
  puts "IR DROP FAIL: $message"
}
proc stop {message} {
  puts "IR DROP FAIL: $message"
  exit 1
}
proc open_supply_pins {block} {
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

set level [setting IR_LEVEL ""]
set volts [setting IR_VOLTS 0.70]
set scale [setting IR_SCALE 1.25]
set out [setting IR_OUT ""]
file mkdir $out

# the level's locked limit holds at peak, so it grows with the scale
set limits [setting IR_LIMITS ""]
if {![file readable $limits]} {
  stop "cannot read $limits"
}
set stream [open $limits]
set text [read $stream]
close $stream
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> locked]} {
  stop "$limits gives no ir_drop_pct"
}
set limit [expr {$locked * $scale}]

set odb [setting IR_ODB ""]
if {![file readable $odb] || [catch {read_db $odb} message]} {
  stop "cannot read $odb"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set tech [ord::get_db_tech]

# resistance
# No Liberty is read in this session, so the units that the platform's figures assume are set
# first. set_wire_rc refuses to run without a Liberty, and the drop analysis reads only the layer
# values, so only the platform's set_layer_rc lines are taken. M8 and M9 have none in the
# platform and take the extraction rules' values.
set_cmd_units -time ps -resistance kOhm -capacitance fF -distance um
set stream [open [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $stream
source flow/cluster/layer_rc.tcl

# grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "$odb has no net $name"
  }
  set shapes 0
  foreach wire [$net getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  if {$shapes == 0} {
    stop "$name has no power grid in $odb"
  }
}

# supply pins
# Buffers that the clock tree and repair add are joined to the supplies only later in the flow,
# so the database's own connection rules are applied here, as the flow will.
set open_before [llength [open_supply_pins $block]]
global_connect
set open_after {}
foreach name [open_supply_pins $block] {
  dict set open_after $name 1
}
if {$open_before > 0} {
  puts "IR DROP NOTE: $open_before instances had an open supply pin in $odb, [dict size $open_after] after global_connect"
}

# instance power at the scaled peak, from scripts/ir_power.tcl
set power_file [setting IR_POWER ""]
if {![file readable $power_file]} {
  stop "cannot read $power_file"
}
set stream [open $power_file]
set total_w 0.0
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> name watts]} {
    stop "unparsed line in $power_file: $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    stop "$power_file names $name, which is not in $odb"
  }
  if {$watts > 0.0 && [dict exists $open_after $name]} {
    stop "$name draws power but has an open supply pin"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total_w [expr {$total_w + $watts}]
}
close $stream
if {$total_w <= 0.0} {
  stop "$power_file gives no power"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points, as a list of x, y and size in um for each net
set points {VDD {} VSS {}}
if {[setting IR_SOURCES none] ne "none"} {
  # the top: the committed feed points on the M9 straps under each bump, a square of strap width each
  set size [setting IR_SOURCE_SIZE 1.6]
  if {![file readable $::env(IR_SOURCES)]} {
    stop "cannot read $::env(IR_SOURCES)"
  }
  set stream [open $::env(IR_SOURCES)]
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^(VDD|VSS) = \[} $line -> name]} {
      continue
    }
    if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      dict lappend points $name [list $x $y $size]
    }
  }
  close $stream
} else {
  # A partition is fed where the top's M7 straps cross its M6 supply pins. Those crossings are
  # taken from the top's database, since feeding the whole pins would hide the M6 drop between them.
  set top_odb [setting IR_FEED_ODB ""]
  set top_db [odb::dbDatabase_create]
  if {![file readable $top_odb] || [catch {odb::read_db $top_db $top_odb}] || [$top_db getChip] eq "NULL"} {
    stop "cannot read $top_odb"
  }
  set top_block [[$top_db getChip] getBlock]
  set instance_name [setting IR_FEED_INSTANCE u_channel0]
  set instance [$top_block findInst $instance_name]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne [$block getName]} {
    stop "$top_odb places no [$block getName] as $instance_name"
  }
  set frame [$instance getBBox]
  set orient [$instance getOrient]
  if {$orient ni {R0 MX MY R180}} {
    stop "[$instance getName] is placed $orient, which the feed points do not follow"
  }
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    set straps {}
    foreach wire [[$top_block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box xMin] < [$frame xMin] || [$box xMax] > [$frame xMax] || [$box yMax] <= [$frame yMin] || [$box yMin] >= [$frame yMax]} {
          continue
        }
        set left [expr {[$box xMin] - [$frame xMin]}]
        set right [expr {[$box xMax] - [$frame xMin]}]
        set bottom [expr {[$box yMin] - [$frame yMin]}]
        set top [expr {[$box yMax] - [$frame yMin]}]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$frame getDX] - $right}] [expr {[$frame getDX] - $left}]] left right
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$frame getDY] - $top}] [expr {[$frame getDY] - $bottom}]] bottom top
        }
        lappend straps [list [expr {$left + [$die xMin]}] [expr {$right + [$die xMin]}] \
          [expr {$bottom + [$die yMin]}] [expr {$top + [$die yMin]}]]
      }
    }
    foreach term [[$block findNet $name] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          foreach strap $straps {
            lassign $strap left right bottom top
            if {$left >= [$box xMin] && $right <= [$box xMax] && $bottom <= [$box yMin] && $top >= [$box yMax]} {
              dict lappend points $name [list [ord::dbu_to_microns [expr {($left + $right) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [expr {$right - $left}]]]
            }
          }
        }
      }
    }
  }
}

# solve each rail
foreach name {VDD VSS} {
  set supply [expr {$name eq "VDD" ? $volts : 0.0}]
  if {[llength [dict get $points $name]] == 0} {
    stop "no feed point for $name"
  }
  set stream [open $out/$name.sources.csv w]
  foreach point [dict get $points $name] {
    lassign $point x y size
    puts $stream "$x,$y,$size,$supply"
  }
  close $stream

  set file $out/$name.voltage.csv
  file delete $file
  if {[catch {analyze_power_grid -net $name -vsrc $out/$name.sources.csv -voltage_file $file} message]} {
    stop "analyze_power_grid on $name: $message"
  }
  if {![file readable $file]} {
    stop "analyze_power_grid wrote no $file"
  }

  # worst drop at a cell's supply pin
  set stream [open $file]
  gets $stream header
  set rows 0
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      stop "unparsed line in $file: $line"
    }
    incr rows
    set drop [expr {abs($supply - [lindex $fields 5])}]
    if {$rows == 1 || $drop > $worst} {
      set worst $drop
      lassign $fields where - - x y
    }
  }
  close $stream
  if {$rows == 0} {
    stop "$file holds no pin"
  }
  set share [expr {100.0 * $worst / $volts}]
  puts [format "IR DROP level=%s net=%s drop_mv=%.3f drop_pct=%.3f limit_pct=%.3f scale=%.2f power_mw=%.2f sources=%d worst=%s at=%s,%s" \
    $level $name [expr {$worst * 1e3}] $share $limit $scale [expr {$total_w * 1e3}] [llength [dict get $points $name]] $where $x $y]
  if {$share > $limit} {
    fail [format "%s %s drops %.3f%%, over %.3f%%" $level $name $share $limit]
  }
}

puts "IR DROP END level=$level"
if {$failures} {
  exit 1
}
