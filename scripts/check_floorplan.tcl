set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name does not name a file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# flow settings
# The design configuration and the stage files it includes are read as text.
set settings {}
set root [file normalize [file join [file dirname $::env(CHECK_CONFIG)] .. ..]]
set files [list $::env(CHECK_CONFIG)]
while {[llength $files]} {
  set files [lassign $files name]
  set stream [open $name]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    } elseif {[regexp {^\s*include\s+\$\(PROJECT_ROOT\)/(\S+)} $line -> path]} {
      lappend files [file join $root $path]
    }
  }
  close $stream
}
set expected {
  CHANNEL_UTILIZATION 50
  CHANNEL_ASPECT 1.5
  MIN_ROUTING_LAYER M2
  MAX_ROUTING_LAYER M6
}
dict for {key value} $expected {
  if {![dict exists $settings $key]} {
    fail "$key is not set in $::env(CHECK_CONFIG)"
  } elseif {[dict get $settings $key] ne $value} {
    fail "$key is [dict get $settings $key], the floorplan wants $value"
  }
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - 1.5) > 0.03} {
  fail [format "die is %.2f x %.2f um, %.3f tall to wide instead of 1.5" $die_width $die_height $aspect]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set macros {}
set flops {}
set latches {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^SDF[HL]x} $name]} {
    lappend flops $inst
  } elseif {[regexp {^DFF|^DHL|^DLL} $name] && ![string match scan_lockup_* [$inst getName]]} {
    fail "[$inst getName] is a $name, not a scan flop"
  } elseif {[regexp {^DLL} $name]} {
    lappend latches $inst
  } elseif {[regexp {^ICG} $name]} {
    lappend gates $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > 28.0} {
  fail [format "SLVT cells are %.1f%% of %d, the limit is 28%%" $slvt_share $cells]
}
puts [format "outline %.2f x %.2f um, utilization %.1f%%, %d cells (%.1f%% SLVT), %d macros, %d scan flops" \
  $die_width $die_height $utilization $cells $slvt_share [llength $macros] [llength $flops]]

# outline against the synthesized netlist
# The utilization above includes the tree, repair and hold buffers, so it is information only. The
# die is judged against the outline that the synthesized netlist needs, which the flow keeps beside
# the database.
source [file join [file dirname [info script]] outline_rule.tcl]
if {[info exists ::env(CHECK_SYNTH_ODB)]} {
  set synth_odb $::env(CHECK_SYNTH_ODB)
} else {
  set synth_odb [file join [file dirname $::env(CHECK_ODB)] results asap7 channel base 1_synth.odb]
}
if {[catch {synthesized_area $synth_odb} synthesized]} {
  fail $synthesized
} else {
  set margin [ord::dbu_to_microns [expr {[$core xMin] - [$die xMin]}]]
  set area [expr {[dict get $synthesized cells] + [dict get $synthesized macros]}]
  lassign [required_outline $area $margin] width height outline_note
  if {$outline_note ne ""} {
    puts "NOTE $outline_note"
  }
  puts [format "synthesized netlist: cells %.1f um2, macros %.1f um2, required outline %.3f x %.3f um" \
    [dict get $synthesized cells] [dict get $synthesized macros] $width $height]
  if {$die_width < $width - 0.0005 || $die_height < $height - 0.0005} {
    fail [format "die is %.3f x %.3f um, smaller than the outline of %.3f x %.3f um that the synthesized netlist needs" \
      $die_width $die_height $width $height]
  }
}

# macros face the queue
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[llength $macros] != 8} {
  fail "[llength $macros] macros placed, the floorplan has 8"
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_x [tcl::mathfunc::min {*}$pin_x]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_edge [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
  if {abs($pin_edge - $middle) >= abs($macro_x - $middle)} {
    fail "macro [$inst getName] ([$inst getOrient]) has its pins away from the queue"
  }
}

# keep-outs
# Rows stop short of each macro by the flow's row halo, and the strip beside each pin edge
# keeps room for hold buffers.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set fills {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
      fail "row [$row getName] runs into the halo of macro [$inst getName]"
      break
    }
  }
  # hold buffer room, 4 um beside the pin edge and at most 60% full
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [ord::microns_to_dbu 4.0]}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [ord::microns_to_dbu 4.0]}]
  }
  set filled 0.0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set c [$cell getBBox]
    set dx [expr {min([$c xMax], $x2) - max([$c xMin], $x1)}]
    set dy [expr {min([$c yMax], [$box yMax]) - max([$c yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set filled [expr {$filled + double($dx) * $dy}]
    }
  }
  set fill [expr {100.0 * $filled / (double($x2 - $x1) * [$box getDY])}]
  if {$fill > 60.0} {
    fail [format "the 4 um beside the pins of macro %s are %.0f%% full" [$inst getName] $fill]
  }
  lappend fills [format %.0f $fill]
}
puts "hold buffer room beside the macro pins, percent full: $fills"

# pin sides
# Everything but the command interface is on the spine edge (north); the clock is at its middle.
set top [$die yMax]
set bottom [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6}} {
    fail "port $name is on $layer"
  }
  set edge [expr {[$box yMax] == $top ? "north" : ([$box yMin] == $bottom ? "south" : "inside")}]
  set wanted [expr {[string match cmd_* $name] ? "south" : "north"}]
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, the plan puts it on the $wanted edge"
  }
  if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [ord::microns_to_dbu 0.1]} {
    fail "clk is [ord::dbu_to_microns [expr {($box xMin) - $middle}]] um from the middle of the spine edge"
  }
}

# scan chains
# Each chain is traced from scan_in[k] through buffers to one SI pin at a time, and must end
# in a lockup latch that drives scan_out[k], directly or through buffers.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^DLL} $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^BUF|^HB} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set stitched 0
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$k\] drives no chain"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      fail "chain $k forks or stops after $length flops ([llength $next] scan inputs follow)"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      # the latch drives scan_out[k], directly or through buffers
      set ends {}
      set outs [list [[$inst findITerm Q] getNet]]
      while {[llength $outs]} {
        set outs [lassign $outs out]
        if {$out eq "NULL"} continue
        foreach bterm [$out getBTerms] {
          lappend ends [$bterm getName]
        }
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal] && [regexp {^BUF|^HB} [[[$iterm getInst] getMaster] getName]]} {
            lappend outs [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      if {$ends ne [list "scan_out\[$k\]"]} {
        fail "chain $k ends in [$inst getName], which drives {$ends} instead of scan_out\[$k\]"
      }
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$length > [llength $flops]} {
      fail "chain $k loops"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != [llength $flops]} {
  fail "chains hold $stitched of [llength $flops] scan flops"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths"
}
puts "scan chains: $lengths"

# scan enable
# Every scan flop and clock gate takes its test enable from scan_en, through buffers only.
set enable_pins {}
set net [[$block findBTerm scan_en] getNet]
set nets [list $net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF|^HB} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      dict set enable_pins [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
foreach inst [concat $flops $gates] {
  if {![dict exists $enable_pins [$inst getName]/SE]} {
    fail "[$inst getName]/SE is not driven by scan_en"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: passed"
