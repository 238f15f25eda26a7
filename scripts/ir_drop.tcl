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

# A point of a placed partition, between the top's coordinates and the partition's own frame (lower
# left at 0, 0). Each of the four orientations is its own inverse.
proc flip {instance x y} {
  set frame [$instance getBBox]
  set across [expr {$x - [$frame xMin]}]
  set up [expr {$y - [$frame yMin]}]
  if {[$instance getOrient] in {MY R180}} {
    set across [expr {[$frame getDX] - $across}]
  }
  if {[$instance getOrient] in {MX R180}} {
    set up [expr {[$frame getDY] - $up}]
  }
  return [list $across $up]
}
proc to_top {instance x y} {
  set frame [$instance getBBox]
  lassign [flip $instance [expr {$x + [$frame xMin]}] [expr {$y + [$frame yMin]}]] across up
  return [list [expr {$across + [$frame xMin]}] [expr {$up + [$frame yMin]}]]
}

# The top's vias from a partition's supply pins up to its own straps, as centre and size in the top's
# units. These are the only points at which a partition takes current from the top.
proc partition_vias {top_block instance net_name pin_layer} {
  set frame [$instance getBBox]
  set vias {}
  foreach wire [[$top_block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne $pin_layer} {
        continue
      }
      if {[$box xMin] < [$frame xMin] || [$box xMax] > [$frame xMax] || [$box yMin] < [$frame yMin] || [$box yMax] > [$frame yMax]} {
        continue
      }
      lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {max([$box getDX], [$box getDY])}]]
    }
  }
  return $vias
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
set macro [setting IR_MACRO fakeregfile_128x64]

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
set cells_w 0.0
set partitions {}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> name watts]} {
    stop "unparsed line in $power_file: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "$power_file names $name, which is not in $odb"
  }
  if {$watts > 0.0 && [dict exists $open_after $name]} {
    stop "$name draws power but has an open supply pin"
  }
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $macro} {
    dict set partitions $name $watts
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set cells_w [expr {$cells_w + $watts}]
}
close $stream
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# partitions
# Each partition draws its power through the top's vias onto its supply pins, shared among them as
# the partition's own analysis found, or evenly before there is one (IR_PARTITION_FEEDS=even). The
# pins are taken off the supply nets for this session, so the solver neither joins them at one
# point nor counts the partition's straps as the top's.
set partitions_w 0.0
set sinks 0
if {[dict size $partitions] > 0} {
  set feeds [setting IR_PARTITION_FEEDS ""]
  set pin_layer [setting IR_PIN_LAYER M6]
  set shares {VDD {} VSS {}}
  set first [lindex [dict keys $partitions] 0]
  set vias [partition_vias $block [$block findInst $first] VDD $pin_layer]
  if {[llength $vias] == 0} {
    stop "the top has no via onto the VDD pins of $first"
  }
  set size [ord::dbu_to_microns [lindex $vias 0 2]]
  if {$feeds ne "even"} {
    foreach name {VDD VSS} {
      set file $feeds/$name.feeds.csv
      if {![file readable $file]} {
        stop "cannot read $file"
      }
      set stream [open $file]
      gets $stream header
      set points {}
      set amps 0.0
      while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          stop "unparsed line in $file: $line"
        }
        lassign $fields x y size current
        lappend points [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $current]
        set amps [expr {$amps + $current}]
      }
      close $stream
      if {$amps <= 0.0} {
        stop "$file gives no current"
      }
      foreach point $points {
        dict lappend shares $name [lreplace $point 2 2 [expr {[lindex $point 2] / $amps}]]
      }
    }
  }

  # one sink cell a net, a square of via size on the pin layer
  # The cells are read from LEF so that the timer knows them, which the solver needs.
  set stream [open $out/ir_sinks.lef w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach name {VDD VSS} use {POWER GROUND} {
    puts $stream "MACRO ir_sink_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
    puts $stream "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $pin_layer ;"
    puts $stream "        RECT 0 0 $size $size ;\n    END\n  END $name\nEND ir_sink_$name"
  }
  puts $stream "END LIBRARY"
  close $stream
  if {[catch {read_lef -library $out/ir_sinks.lef} message]} {
    stop "cannot read $out/ir_sinks.lef: $message"
  }
  set size [ord::microns_to_dbu $size]

  foreach name {VDD VSS} {
    set master [[ord::get_db] findMaster ir_sink_$name]
    set net [$block findNet $name]
    dict for {instance_name watts} $partitions {
      set instance [$block findInst $instance_name]
      if {[$instance getOrient] ni {R0 MX MY R180}} {
        stop "$instance_name is placed [$instance getOrient], which the feed points do not follow"
      }
      set vias {}
      foreach via [partition_vias $block $instance $name $pin_layer] {
        dict set vias "[lindex $via 0],[lindex $via 1]" 1
      }
      if {[dict size $vias] == 0} {
        stop "the top has no via onto the $name pins of $instance_name"
      }
      set taken {}
      if {$feeds eq "even"} {
        foreach key [dict keys $vias] {
          lappend taken [concat [split $key ,] [expr {$watts / [dict size $vias]}]]
        }
      } else {
        foreach point [dict get $shares $name] {
          lassign $point x y fraction
          lassign [to_top $instance $x $y] x y
          if {![dict exists $vias "$x,$y"]} {
            stop [format "%s takes %s at (%.3f, %.3f) in its own analysis, where the top has no via" \
              $instance_name $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          }
          dict unset vias "$x,$y"
          lappend taken [list $x $y [expr {$watts * $fraction}]]
        }
        if {[dict size $vias] > 0} {
          puts "IR DROP NOTE: $instance_name has [dict size $vias] vias on $name that its own analysis did not feed"
        }
      }

      set index 0
      foreach point $taken {
        lassign $point x y power
        set sink [odb::dbInst_create $block $master ${instance_name}_feed_${name}_$index]
        $sink setOrigin [expr {$x - $size / 2}] [expr {$y - $size / 2}]
        $sink setPlacementStatus PLACED
        [$sink findITerm $name] connect $net
        set_pdnsim_inst_power -inst [$sink getName] -power $power
        incr index
        incr sinks
      }
      foreach iterm [$instance getITerms] {
        if {[$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
    }
  }
  dict for {instance_name watts} $partitions {
    set partitions_w [expr {$partitions_w + $watts}]
  }
  puts [format "IR DROP NOTE: %d partitions draw %.3f mW through %d feed points, shared as in %s" \
    [dict size $partitions] [expr {$partitions_w * 1e3}] $sinks $feeds]
}
set total_w [expr {$cells_w + $partitions_w}]
if {$total_w <= 0.0} {
  stop "$power_file gives no power"
}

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
  # A partition is fed at the top's vias onto its supply pins, taken from the top's database, since
  # feeding the whole pins would hide the drop along them.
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
  if {[$instance getOrient] ni {R0 MX MY R180}} {
    stop "$instance_name is placed [$instance getOrient], which the feed points do not follow"
  }
  set die [$block getDieArea]
  set pin_layer [setting IR_PIN_LAYER M6]
  foreach name {VDD VSS} {
    set pins {}
    foreach term [[$block findNet $name] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $pin_layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach via [partition_vias $top_block $instance $name $pin_layer] {
      lassign $via x y size
      lassign [flip $instance $x $y] x y
      set x [expr {$x + [$die xMin]}]
      set y [expr {$y + [$die yMin]}]
      foreach pin $pins {
        lassign $pin left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          dict lappend points $name [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $size]]
          break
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
  set currents $out/$name.current.csv
  file delete $file $currents
  set options [list -net $name -vsrc $out/$name.sources.csv -voltage_file $file]
  if {[dict size $partitions] == 0} {
    lappend options -enable_em -em_outfile $currents
  }
  if {[catch {analyze_power_grid {*}$options} message]} {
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
  puts [format "IR DROP level=%s net=%s drop_mv=%.3f drop_pct=%.3f limit_pct=%.3f scale=%.2f power_mw=%.3f sources=%d worst=%s at=%s,%s" \
    $level $name [expr {$worst * 1e3}] $share $limit $scale [expr {$total_w * 1e3}] [llength [dict get $points $name]] $where $x $y]
  if {$share > $limit} {
    fail [format "%s %s drops %.3f%%, over %.3f%%" $level $name $share $limit]
  }
  if {[dict size $partitions] > 0} {
    continue
  }

  # current through each feed point
  # The solver holds the pin's nodes inside a feed point's square at the supply, or the nearest node
  # where none lies inside, and every other node lies on the far side of them. So the current a feed
  # point passes is the sum of the currents in the branches that leave a square widened to the
  # reach, which holds the nearest node and no other feed point. The top draws this partition's
  # current at these points.
  set reach [setting IR_FEED_REACH 1.0]
  set squares {}
  set cells {}
  set index 0
  foreach point [dict get $points $name] {
    lassign $point x y size
    set half [expr {max($size / 2.0, $reach) + 0.001}]
    lappend squares [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    for {set column [expr {int(floor($x - $half))}]} {$column <= int(floor($x + $half))} {incr column} {
      for {set row [expr {int(floor($y - $half))}]} {$row <= int(floor($y + $half))} {incr row} {
        dict lappend cells $column,$row $index
      }
    }
    incr index
  }
  set amps [lrepeat [llength $squares] 0.0]
  set stream [open $currents]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      stop "unparsed line in $currents: $line"
    }
    set ends {}
    foreach {layer x y} [lrange $fields 0 5] {
      set inside -1
      if {$layer eq $pin_layer} {
        set key [expr {int(floor($x))}],[expr {int(floor($y))}]
        if {[dict exists $cells $key]} {
          foreach candidate [dict get $cells $key] {
            lassign [lindex $squares $candidate] left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set inside $candidate
              break
            }
          }
        }
      }
      lappend ends $inside
    }
    lassign $ends first second
    if {$first == $second} {
      continue
    }
    foreach end $ends {
      if {$end >= 0} {
        lset amps $end [expr {[lindex $amps $end] + [lindex $fields 6]}]
      }
    }
  }
  close $stream
  set fed 0.0
  set stream [open $out/$name.feeds.csv w]
  puts $stream "x_um,y_um,size_um,amps"
  foreach point [dict get $points $name] current $amps {
    puts $stream "[join [lrange $point 0 2] ,],$current"
    set fed [expr {$fed + $current}]
  }
  close $stream
  set drawn [expr {$total_w / $volts}]
  puts [format "IR FEEDS level=%s net=%s feeds=%d fed_ma=%.4f drawn_ma=%.4f min_ma=%.4f max_ma=%.4f file=%s" \
    $level $name [llength $amps] [expr {$fed * 1e3}] [expr {$drawn * 1e3}] \
    [expr {[tcl::mathfunc::min {*}$amps] * 1e3}] [expr {[tcl::mathfunc::max {*}$amps] * 1e3}] $out/$name.feeds.csv]
  if {abs($fed - $drawn) > 0.01 * $drawn} {
    fail [format "%s %s: the feed points pass %.4f mA, the cells draw %.4f mA" $level $name [expr {$fed * 1e3}] [expr {$drawn * 1e3}]]
  }
}

puts "IR DROP END level=$level"
if {$failures} {
  exit 1
}
