# Clock slew at the registers of the routed partition (and slew on buffered signal nets, below), with its wires extracted (OpenRCX) at the
# typical corner, where sign-off judges clock slew. A leaf net whose register clock pins exceed
# ECO_CLOCK_SLEW gets its buffer, and the tree's dummy loads on it, moved to the middle of its
# registers' bounding box: the tree builder left such buffers 30 um from most of their registers.
# The list goes to ECO_MOVES (cell name, x and y in database units), which route_eco.tcl reads. This
# runs in a session of its own and writes no database, since the extraction changes the wires' records.
#
# ECO_ODB           routed database (read only)
# ECO_SDC           the partition's SDC
# ECO_LIBS          Liberty views of the typical corner, the macro's included
# ECO_RCX_RULES     the platform's extraction rules
# ECO_SPEF          where the extracted parasitics are written
# ECO_CLOCK_SLEW    clock slew bound at the typical corner, in ps (the library's unit)
# ECO_SIGNAL_SLEW   slew bound for buffered signal nets at the typical corner, in ps
# ECO_MOVES         the list written

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc eco_middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}
proc eco_um {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set limit $::env(ECO_CLOCK_SLEW)
set moves {}
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match {*DF*} [[$inst getMaster] getName]]
              && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend registers $iterm
    } elseif {[string match {clkload*} [$inst getName]]} {
      lappend loads $inst
    }
  }
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] || [llength $registers] == 0} {
    continue
  }
  incr leaf_count
  set worst 0
  set xs {}
  set ys {}
  foreach iterm $registers {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 996 "register clock pin $name has no single timing pin"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 997 "no slew at $name ('$slew')"
    }
    if {$slew > $worst} {
      set worst $slew
    }
    lassign [eco_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {$worst <= $limit} {
    continue
  }
  set master [$driver getMaster]
  set x [expr {[eco_middle $xs] - [$master getWidth] / 2}]
  set y [expr {[eco_middle $ys] - [$master getHeight] / 2}]
  lassign [$driver getLocation] old_x old_y
  puts "eco_clock_slew: [$net getName]: [llength $registers] registers, clock slew [format %.1f $worst] ps\
    over $limit; [$driver getName] moves from ([eco_um $old_x], [eco_um $old_y]) to\
    ([eco_um $x], [eco_um $y]) um with [llength $loads] dummy loads"
  lappend moves [list $driver $x $y]
  set offset [$master getWidth]
  foreach load $loads {
    lappend moves [list $load [expr {$x + $offset}] $y]
    set offset [expr {$offset + [[$load getMaster] getWidth]}]
  }
}
puts "eco_clock_slew: [llength $moves] clock cells to move, from $leaf_count register leaf nets"
if {$leaf_count == 0} {
  utl::error FLW 998 "no register leaf clock net found"
}

# Signal nets: a buffer whose loads see more than ECO_SIGNAL_SLEW moves to the middle of its loads'
# bounding box in the same way. Channel run 9's scan-enable leaf net net8564 (a BUFx24 at the
# corner of its 106 scan flops' 13 by 8 um box) read 349.0 ps at SS, 354.1 at TT and 373.8 at FF
# in sign-off against 320, from a driver slew of 60 ps: the routed wire's resistance, not the
# driver. The bound at the typical corner leaves room for the fast corner's 20 ps more.
set signal_limit $::env(ECO_SIGNAL_SLEW)
set signal_moves 0
set signal_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 5} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] || [llength $loads] == 0} {
    continue
  }
  incr signal_count
  set worst 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 995 "load pin $name has no single timing pin"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 994 "no slew at $name ('$slew')"
    }
    if {$slew > $worst} {
      set worst $slew
    }
    lassign [eco_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {$worst <= $signal_limit} {
    continue
  }
  set master [$driver getMaster]
  set x [expr {[eco_middle $xs] - [$master getWidth] / 2}]
  set y [expr {[eco_middle $ys] - [$master getHeight] / 2}]
  lassign [$driver getLocation] old_x old_y
  puts "eco_clock_slew: signal net [$net getName]: [llength $loads] loads, slew [format %.1f $worst] ps\
    over $signal_limit; [$driver getName] moves from ([eco_um $old_x], [eco_um $old_y]) to\
    ([eco_um $x], [eco_um $y]) um"
  lappend moves [list $driver $x $y]
  incr signal_moves
}
puts "eco_clock_slew: $signal_moves signal buffers to move, from $signal_count buffered signal nets of five pins or more"
if {$signal_count == 0} {
  utl::error FLW 993 "no buffered signal net found"
}
set fh [open $::env(ECO_MOVES) w]
puts $fh "# written by flow/channel/eco_clock_slew.tcl: cell, x and y in database units"
foreach move $moves {
  lassign $move inst x y
  puts $fh [list [$inst getName] [expr {int($x)}] [expr {int($y)}]]
}
close $fh
