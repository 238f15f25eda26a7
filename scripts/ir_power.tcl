proc stop {message} {
  puts "IR POWER FAIL: $message"
  exit 1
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
set scale [setting IR_SCALE 1.25]
set specification_mw [setting IR_PEAK_MW ""]
set macro [setting IR_MACRO fakeregfile_128x64]
set macro_mw [setting IR_MACRO_MW 2.0]
set out [setting IR_OUT ""]
file mkdir $out

# typical corner
foreach pattern [setting IR_LIBS ""] {
  set found [glob -nocomplain $pattern]
  if {$found eq ""} {
    stop "no Liberty matches $pattern"
  }
  foreach library $found {
    if {[catch {read_liberty $library} message]} {
      stop "cannot read $library: $message"
    }
  }
}
set odb [setting IR_ODB ""]
if {![file readable $odb] || [catch {read_db $odb} message]} {
  stop "cannot read $odb"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
if {[catch {read_sdc [setting IR_SDC ""]} message]} {
  stop "cannot read $::env(IR_SDC): $message"
}

# activity
# No workload activity is read yet. Every input makes one transition in ten cycles, the logic
# propagates it, and the clocks run at the SDC's period.
set_power_activity -input -activity 0.1 -duty 0.5

# own cells from the Liberty, macros and partitions at their stated figures
# The score macro's Liberty carries placeholder energies, so each macro takes IR_MACRO_MW instead.
set scene [sta::cmd_scene]
set cells_w 0.0
set cells_area 0.0
set cell_power {}
set macros 0
set blocks {}
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro} {
    incr macros
  } elseif {[$master isBlock]} {
    lappend blocks [$inst getName]
  } else {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      incr unknown
      continue
    }
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set cell_power [$inst getName] [list $watts $area]
    set cells_w [expr {$cells_w + $watts}]
    set cells_area [expr {$cells_area + $area}]
  }
}
if {$cells_w <= 0.0} {
  stop "the cells of $odb draw no power"
}
set partition_mw 0.0
if {[llength $blocks] > 0} {
  set partition_mw [setting IR_PARTITION_MW ""]
}

# peak
# The specification's estimate stands unless the netlist's own figure is higher. What the estimate
# adds over the netlist's figure is spread over the cells by area, since a netlist before the
# clock tree charges a whole clock net to its one driver.
set cells_mw [expr {$cells_w * 1e3}]
set macros_mw [expr {$macros * $macro_mw}]
set blocks_mw [expr {[llength $blocks] * $partition_mw}]
set netlist_mw [expr {$cells_mw + $macros_mw}]
if {$netlist_mw >= $specification_mw} {
  set basis netlist
  set own_mw $netlist_mw
} else {
  set basis specification
  set own_mw $specification_mw
}
set surplus_mw [expr {$own_mw - $netlist_mw}]
set peak_mw [expr {$own_mw + $blocks_mw}]

# instance power at the scaled peak, in watts
set stream [open $out/power.tsv w]
dict for {name figures} $cell_power {
  lassign $figures watts area
  puts $stream "$name\t[expr {($watts + $surplus_mw * 1e-3 * $area / $cells_area) * $scale}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro} {
    puts $stream "[$inst getName]\t[expr {$macro_mw * 1e-3 * $scale}]"
  } elseif {[$master isBlock]} {
    puts $stream "[$inst getName]\t[expr {$partition_mw * 1e-3 * $scale}]"
  }
}
close $stream

puts [format "IR POWER level=%s basis=%s cells=%d unmatched=%d cells_mw=%.2f macros=%d macros_mw=%.2f blocks=%d blocks_mw=%.2f specification_mw=%.2f surplus_mw=%.2f peak_mw=%.2f scale=%.2f applied_mw=%.2f" \
  $level $basis [dict size $cell_power] $unknown $cells_mw $macros $macros_mw [llength $blocks] $blocks_mw $specification_mw $surplus_mw $peak_mw $scale \
  [expr {$peak_mw * $scale}]]
