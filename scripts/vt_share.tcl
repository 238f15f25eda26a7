set failures 0
proc fail {message} {
  incr ::failures
  puts "VT SHARE FAIL: $message"
}

proc read_block {path} {
  if {![file readable $path]} {
    puts "VT SHARE FAIL: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    puts "VT SHARE FAIL: $path holds no block ($message)"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# standard cells by threshold flavour, fill, tap and decap aside
proc count_cells {block} {
  set counts [dict create cells 0 slvt 0 cell_area 0.0 slvt_area 0.0 macro_area 0.0 blocks {}]
  set dbu [[$block getDataBase] getDbuPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      dict lappend counts blocks $name
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
      dict set counts slvt_area [expr {[dict get $counts slvt_area] + $area}]
    }
  }
  return $counts
}

if {![info exists ::env(VT_ODB)]} {
  puts "VT SHARE FAIL: VT_ODB is not set"
  exit 1
}
set max_slvt [expr {[info exists ::env(VT_MAX_SLVT_PCT)] ? $::env(VT_MAX_SLVT_PCT) : 28.0}]
set block [read_block $::env(VT_ODB)]
set counts [count_cells $block]
if {[dict get $counts cells] == 0} {
  fail "$::env(VT_ODB) has no standard cells"
  exit 1
}
set dbu [[$block getDataBase] getDbuPerMicron]

# utilization, with macros and hardened blocks as placed area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $core_area}]
puts [format "%s: %d standard cells, %d SLVT (%.1f%% of cells, %.1f%% of cell area)" [$block getName] \
  [dict get $counts cells] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts slvt_area] / [dict get $counts cell_area]}]]
puts [format "%s: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" [$block getName] $core_area \
  [dict get $counts cell_area] [dict get $counts macro_area] $utilization]

# outline against the synthesized netlist
# The routed utilization above includes the tree, repair and hold buffers, so it is information
# only. A partition's die is judged against the outline that its synthesized netlist needs.
if {[info exists ::env(VT_SYNTH_ODB)]} {
  source [file join [file dirname [info script]] outline_rule.tcl]
  if {[catch {synthesized_area $::env(VT_SYNTH_ODB)} synthesized]} {
    fail $synthesized
  } else {
    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
    set area [expr {[dict get $synthesized cells] + [dict get $synthesized macros]}]
    lassign [required_outline $area $margin] width height outline_note
    if {$outline_note ne ""} {
      puts "NOTE $outline_note"
    }
    puts [format "%s: synthesized cells %.1f um2, macros %.1f um2, %.1f%% of the core; required outline %.3f x %.3f um,\
      die %.3f x %.3f um" [$block getName] [dict get $synthesized cells] [dict get $synthesized macros] \
      [expr {100.0 * $area / $core_area}] $width $height $die_width $die_height]
    if {$die_width < $width - 0.0005 || $die_height < $height - 0.0005} {
      fail [format "die %.3f x %.3f um is smaller than the outline of %.3f x %.3f um that the synthesized netlist needs" \
        $die_width $die_height $width $height]
    }
  }
}

# a top counts each copy of its partition's cells
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
if {[info exists ::env(VT_PARTITION_ODB)]} {
  set partition [read_block $::env(VT_PARTITION_ODB)]
  set partition_counts [count_cells $partition]
  set copies [llength [lsearch -all -exact [dict get $counts blocks] [$partition getName]]]
  if {$copies == 0} {
    fail "[$block getName] places no copy of [$partition getName]"
  }
  puts [format "%s: %d standard cells, %d SLVT, placed %d times" [$partition getName] \
    [dict get $partition_counts cells] [dict get $partition_counts slvt] $copies]
  incr cells [expr {$copies * [dict get $partition_counts cells]}]
  incr slvt [expr {$copies * [dict get $partition_counts slvt]}]
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.2f%% of %d cells (limit %s%%)" $share $cells $max_slvt]
if {$share > $max_slvt} {
  fail [format "SLVT share %.2f%% is over %s%%" $share $max_slvt]
}

if {$failures} {
  exit 1
}
puts "VT SHARE PASS"
