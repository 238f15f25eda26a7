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

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set level [setting IR_LEVEL ""]
set scale [setting IR_SCALE 1.25]
set macro [setting IR_MACRO fakeregfile_128x64]
set macro_mw [setting IR_MACRO_MW 2.0]
set unmatched_limit [setting IR_UNMATCHED_PCT 0.5]
set out [setting IR_OUT ""]
file mkdir $out

set odb [setting IR_ODB ""]
if {![file readable $odb] || [catch {read_db $odb} message]} {
  stop "cannot read $odb"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}

# database names without the escapes that sign-off's table drops
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# partitions at their own peak
# The partition's abstract carries no power, so each instance takes the peak of the partition's own
# run in place of its row here.
set partitions {}
set partition_mw 0.0
set partition_source ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $macro} {
    lappend partitions $inst
  }
}
if {[llength $partitions] > 0} {
  set partition_log [setting IR_PARTITION_POWER ""]
  if {![file readable $partition_log]} {
    stop "cannot read $partition_log"
  }
  set stream [open $partition_log]
  set text [read $stream]
  close $stream
  if {![regexp -line {^IR POWER level=\S+ instances=(\S+) .* peak_mw=([0-9.]+) } $text -> partition_source partition_mw]} {
    stop "$partition_log holds no IR POWER line"
  }
  if {[string first "IR POWER FAIL" $text] >= 0} {
    stop "the partition's own run failed ($partition_log)"
  }
}

# measured power of every instance
# Sign-off's power item writes one row per leaf instance from the workload run on the final netlist.
set table [setting IR_INSTANCES ""]
if {![file readable $table]} {
  stop "cannot read $table"
}
set stream [open $table]
if {[gets $stream header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "$table does not start with sign-off's header"
}
set rows 0
set tsv_w 0.0
set unmatched 0
set unmatched_w 0.0
set measured {}
while {[gets $stream line] >= 0} {
  incr rows
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "unparsed line [expr {$rows + 1}] in $table: $line"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      stop "unparsed line [expr {$rows + 1}] in $table: $line"
    }
  }
  if {[dict exists $measured $name]} {
    stop "$table lists $name twice"
  }
  set tsv_w [expr {$tsv_w + $total}]
  if {![dict exists $instances $name]} {
    incr unmatched
    set unmatched_w [expr {$unmatched_w + $total}]
    continue
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne $cell} {
    stop "$table gives $name as $cell, $odb as [[$inst getMaster] getName]"
  }
  dict set measured $name [list $internal $switching $leakage $total]
}
close $stream
if {$rows == 0} {
  stop "$table lists no instance"
}

# power of each instance at peak, by group
set groups {sequential 0.0 clock 0.0 combinational 0.0 physical 0.0 macros 0.0 partitions 0.0}
set parts {internal 0.0 switching 0.0 leakage 0.0}
set missing 0
set macros 0
set replaced {macros 0.0 partitions 0.0}
set peak {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set figures {0.0 0.0 0.0 0.0}
  if {[dict exists $measured $name]} {
    set figures [dict get $measured $name]
  } elseif {$cell ne $macro && ![$master isBlock]} {
    incr missing
  }
  set watts [lindex $figures 3]

  if {$cell eq $macro} {
    incr macros
    set group macros
    dict set replaced $group [expr {[dict get $replaced $group] + $watts}]
    set watts [expr {$macro_mw * 1e-3}]
  } elseif {[$master isBlock]} {
    set group partitions
    dict set replaced $group [expr {[dict get $replaced $group] + $watts}]
    set watts [expr {$partition_mw * 1e-3}]
  } else {
    foreach part {internal switching leakage} value [lrange $figures 0 2] {
      dict set parts $part [expr {[dict get $parts $part] + $value}]
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match {DECAP*} $cell] || [string match {FILLER*} $cell]} {
      set group physical
    } elseif {[drives_clock $inst]} {
      set group clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      set group sequential
    } else {
      set group combinational
    }
  }
  dict set groups $group [expr {[dict get $groups $group] + $watts}]
  if {$watts > 0.0} {
    dict set peak [$inst getName] $watts
  }
}

# coverage of the table
set unmatched_pct [expr {$tsv_w > 0.0 ? 100.0 * $unmatched_w / $tsv_w : 0.0}]
set missing_pct [expr {100.0 * $missing / [llength [$block getInsts]]}]
set peak_w 0.0
dict for {name watts} $peak {
  set peak_w [expr {$peak_w + $watts}]
}
if {$peak_w <= 0.0} {
  stop "$table gives $odb no power"
}

# instance power at the scaled peak, in watts
set stream [open $out/power.tsv w]
dict for {name watts} $peak {
  puts $stream "$name\t[expr {$watts * $scale}]"
}
close $stream

if {$macros > 0} {
  puts [format "IR POWER NOTE: %d instances of %s take %.2f mW each, %.2f mW in all, in place of the table's %.3f mW" \
    $macros $macro $macro_mw [expr {$macros * $macro_mw}] [expr {[dict get $replaced macros] * 1e3}]]
}
if {[llength $partitions] > 0} {
  puts [format "IR POWER NOTE: %d partitions take %.2f mW each from %s (%s), in place of the table's %.3f mW" \
    [llength $partitions] $partition_mw $partition_log $partition_source [expr {[dict get $replaced partitions] * 1e3}]]
}
set line [format "IR POWER level=%s instances=%s rows=%d unmatched=%d unmatched_pct=%.3f missing=%d missing_pct=%.3f" \
  $level $table $rows $unmatched $unmatched_pct $missing $missing_pct]
foreach part {internal switching leakage} {
  append line [format " cell_%s_mw=%.3f" $part [expr {[dict get $parts $part] * 1e3}]]
}
dict for {group watts} $groups {
  append line [format " %s_mw=%.3f" $group [expr {$watts * 1e3}]]
}
append line [format " macros=%d partitions=%d peak_mw=%.3f scale=%.2f applied_mw=%.3f" \
  $macros [llength $partitions] [expr {$peak_w * 1e3}] $scale [expr {$peak_w * 1e3 * $scale}]]
puts $line

if {$unmatched_pct > $unmatched_limit} {
  stop [format "%d rows of %s (%.3f%% of its power) name no instance of %s" $unmatched $table $unmatched_pct $odb]
}
if {$missing_pct > $unmatched_limit} {
  stop [format "%s lists no power for %d instances of %s (%.3f%%)" $table $missing $odb $missing_pct]
}
