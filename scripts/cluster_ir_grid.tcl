read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts 0.70
set scale $::env(CLUSTER_IR_SCALE)

# The top's share is 2.0% at peak power, so 2.5% at 1.25 times peak.
if {[info exists ::env(CLUSTER_IR_LIMIT)]} {
  set limit $::env(CLUSTER_IR_LIMIT)
} else {
  set limit [expr {2.0 * $scale}]
}

# resistance
# Sheet values are the platform's wire resistance at minimum width, in ohm a square, and ohm a cut.
# The platform has none for M8 and M9, so they take M7's.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# peak power
# Each partition draws its estimate through its own supply pins, and the top's estimate is shared
# among its cells by area.
set partition_mw 35.0
set top_mw 15.0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw * 1e-3 * $scale}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set share [expr {[$master getWidth] * double([$master getHeight]) / $top_area}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$top_mw * 1e-3 * $scale * $share}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points
# Every point of the committed source list becomes a square of strap width on M9.
set stream [open $::env(CLUSTER_SOURCES)]
set net_name ""
set points {VDD {} VSS {}}
while {[gets $stream line] >= 0} {
  if {[regexp {^(VDD|VSS) = \[} $line -> name]} {
    set net_name $name
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend points $net_name [list $x $y]
  }
}
close $stream

set results {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set half [ord::microns_to_dbu 0.8]
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $name] {
    lassign $point x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set file $::env(CLUSTER_IR_OUT)/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $file
  set stream [open $file]
  gets $stream header
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - ($name eq "VDD" ? $volts : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $stream
  set share [expr {100.0 * $worst / $volts}]
  lappend results [format "%s at %.2f times peak: %.2f mV, %.3f%% of %.2f V (limit %.2f%%), at %s" \
    $name $scale [expr {$worst * 1e3}] $share $volts $limit $where]
  if {$share > $limit} {
    set failed 1
  }
}
foreach line $results {
  puts "IR $line"
}
if {[info exists failed]} {
  utl::error FLW 971 "the top's static drop is over its limit"
}
