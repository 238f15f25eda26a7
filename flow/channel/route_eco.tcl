# ECO on the routed partition, ahead of the final stage. Three kinds of repair, each found by a
# measurement on the routed database itself:
#
# 1. The macro clock buffers (clkbuf_macro_*, cts_post.tcl) stand at a row's end beside their macro,
#    where the M1 and M2 rails are fed from one side only, 3 to 4 um from the first M5 strap:
#    sign-off's static IR read 0.72% there (limit 0.4%) and at most 0.30% anywhere else. Each buffer
#    moves onto the nearest full-height VDD strap of the core grid, so that its via stack feeds it
#    directly.
# 2. Register clock pins over the clock slew bound: eco_clock_slew.tcl, in a session of its own (the
#    extraction changes the database's wires, so the routing session must not extract), lists the
#    leaf buffers to move, with the tree's dummy loads on their nets (ECO_MOVES).
# 3. The router's leftover markers: their signal nets lose their wires and are routed again.
# 4. The clock port's tree buffers between its root and its leaves (clkbuf_<level>_<index>_0_clk),
#    which drive the clock-gate copies: channel run 12's worst supply point was one of them
#    (clkbuf_3_7_0_clk, VSS 0.409% against 0.4%, 1.8 um along the rail from its via stack, with
#    35 uA through that stack). Each moves along its own row onto the nearest VDD strap, unless a
#    tap, a macro, a clock cell (register, gate, buffer) or a cell on a port's net stands on that
#    span; decaps on it go, and logic cells there are moved aside by the legaliser (their nets are
#    routed again). The move is under half the strap pitch, so the tree's wires change little.
#
# The fill comes out, moved cells are legalised with every other cell locked, and the fill goes back
# after the detailed route, as in the flow: with the fill in place, the router's third pass stopped
# on a register's scan-enable pin that had no access point (DRT-1231). The nets of
# moved cells get new route guides here: one box over their pins' bounding box on M4 to M6 (clock
# nets) and a stack from M1 at each pin. The global router is not run: read back from the database,
# its incremental mode rewrote the guides of every net, and the detailed router's first pass then met
# 1.2 million violations at 60% (against 279 with the old guides). All changed nets lose their wires
# and are routed again in detail. The router's report of what is left goes beside the database.
#
# ECO_ODB           routed database (read only)
# ECO_DRC_REPORT    the router's report on it
# ECO_MOVES         cells to move and their places, from eco_clock_slew.tcl
# ECO_EXTRA_PINS    instance pins whose nets are routed again as well (may be empty)
# ECO_ROUTE_PASSES  detailed-route passes
# ECO_DRC_OUT       the router's report after the ECO
# ECO_ODB_OUT       database after the ECO

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc eco_um {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

# --- 1. leaf clock buffers found by eco_clock_slew.tcl ---
set moves {}
set fh [open $::env(ECO_MOVES)]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 2]]} {
    utl::error FLW 996 "unparsed line '$line' in $::env(ECO_MOVES)"
  }
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 997 "cell $name of $::env(ECO_MOVES) is not in the database"
  }
  lappend moves [list $inst $x $y]
}
close $fh
puts "route_eco: [llength $moves] clock cells to move from $::env(ECO_MOVES)"

# --- 2. macro clock buffers onto the core grid's VDD straps ---
# full-height M5 straps of the core grid (the macro grids' straps run over one macro only)
set core [$block getCoreArea]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
      continue
    }
    if {[$box getDY] > 0.8 * [$core dy]} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $straps] == 0} {
  utl::error FLW 999 "no full-height VDD strap on M5"
}
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![string match {clkbuf_macro_*} [$inst getName]]} {
    continue
  }
  incr macro_buffers
  lassign [eco_center $inst] cx cy
  set best ""
  foreach strap $straps {
    if {$best eq "" || abs($strap - $cx) < abs($best - $cx)} {
      set best $strap
    }
  }
  set master [$inst getMaster]
  set x [expr {$best - [$master getWidth] / 2}]
  lassign [$inst getLocation] old_x old_y
  puts "route_eco: [$inst getName] moves from x = [eco_um $old_x] to [eco_um $x] um, onto the strap at\
    [eco_um $best] um"
  lappend moves [list $inst $x $old_y]
}
if {$macro_buffers == 0} {
  utl::error FLW 1000 "no macro clock buffer (clkbuf_macro_*) found"
}

# --- 4. the clock port's tree buffers onto a strap in their own row ---
set moved_names {}
foreach move $moves {
  dict set moved_names [[lindex $move 0] getName] 1
}
set row_cells {}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[1-9][0-9]*_[0-9]+_0_clk$} [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
if {[llength $tree_buffers] == 0} {
  utl::error FLW 1007 "no buffer of the clock port's tree (clkbuf_<level>_<index>_0_clk) found"
}
set tree_rows {}
foreach inst $tree_buffers {
  dict set tree_rows [[$inst getBBox] yMin] 1
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict for {row_y one} $tree_rows {
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      dict lappend row_cells $row_y $inst
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::eco_locked_moves {}
set ::eco_displaced {}
set removed_decaps 0
foreach inst $tree_buffers {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] old_x old_y
  lassign [eco_center $inst] cx cy
  set candidates [lsort -real -index 1 [lmap strap $straps {list $strap [expr {abs($strap - $cx)}]}]]
  set placed 0
  # only the nearest strap, so that the tree's wires change by less than half the strap pitch
  foreach candidate [lrange $candidates 0 0] {
    set strap [lindex $candidate 0]
    set x [expr {$strap - $width / 2}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
      continue
    }
    set blocked 0
    set decaps {}
    set cells {}
    foreach other [dict get $row_cells [[$inst getBBox] yMin]] {
      if {$other eq $inst} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] <= $x || [$box xMin] >= $x + $width} {
        continue
      }
      set other_master [[$other getMaster] getName]
      if {[string match {FILLER*} [$other getName]]} {
        continue
      }
      if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]
          || [dict exists $moved_names [$other getName]] || [regexp {^clkbuf_[1-9][0-9]*_[0-9]+_0_clk$} [$other getName]]} {
        set blocked 1
        break
      }
      if {[string match {DECAP*} $other_master]} {
        lappend decaps $other
        continue
      }
      # cells on the clock or on a port's net stay; the strap is then not taken
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
            && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
          set blocked 1
        }
      }
      if {$blocked} {
        break
      }
      lappend cells $other
    }
    if {$blocked} {
      continue
    }
    foreach decap $decaps {
      set row_y [[$inst getBBox] yMin]
      dict set row_cells $row_y [lsearch -all -inline -not -exact [dict get $row_cells $row_y] $decap]
      odb::dbInst_destroy $decap
      incr removed_decaps
    }
    foreach cell $cells {
      lappend ::eco_displaced $cell
      lappend moves [list $cell {*}[$cell getLocation]]
      dict set moved_names [$cell getName] 1
      puts "route_eco: [$cell getName] ([[$cell getMaster] getName]) is moved aside for [$inst getName]"
    }
    puts "route_eco: [$inst getName] moves along its row from x = [eco_um $old_x] to [eco_um $x] um, onto the\
      strap at [eco_um $strap] um ([llength $decaps] decaps removed, [llength $cells] cells moved aside)"
    lappend moves [list $inst $x $old_y]
    lappend ::eco_locked_moves $inst
    dict set moved_names [$inst getName] 1
    set placed 1
    break
  }
  if {!$placed} {
    puts "route_eco: [$inst getName] stays at x = [eco_um $old_x] um: a tap, a macro, a clock or port cell or a moved cell\
      stands on the span of its nearest strap"
  }
}
puts "route_eco: [llength $::eco_locked_moves] of [llength $tree_buffers] clock tree buffers onto straps,\
  [llength $::eco_displaced] cells moved aside, $removed_decaps decaps removed"

# --- 3. nets of the router's leftover markers ---
set report $::env(ECO_DRC_REPORT)
if {![file exists $report]} {
  utl::error FLW 990 "no detailed-route report at $report"
}
set fh [open $report]
set markers 0
set nets {}
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {[string match {violation type:*} $line]} {
    incr markers
  } elseif {[string match {srcs:*} $line]} {
    foreach source [split [string trim [string range $line 5 end]] " "] {
      if {$source eq ""} {
        continue
      }
      if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
        utl::error FLW 991 "unparsed source '$source' in $report"
      }
      if {$kind ne "net"} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 992 "net $name of $report is not in the database"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets $name $net
    }
  } elseif {$line ne "" && ![string match {bbox = *} $line]} {
    utl::error FLW 993 "unparsed line '$line' in $report"
  }
}
close $fh
utl::info FLW 994 "$markers markers, [dict size $nets] signal nets to route again"

# nets on pins that the router found without an access point when it ripped them up in an earlier
# attempt (DRT-1231): with their wires gone, it plans their pins' access anew
foreach name [split [string trim $::env(ECO_EXTRA_PINS)]] {
  if {$name eq ""} {
    continue
  }
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} {
    utl::error FLW 1005 "ECO_EXTRA_PINS entry '$name' is not an instance pin"
  }
  # the list is kept from earlier layouts, in which the instance may not exist
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "route_eco: $inst_name of ECO_EXTRA_PINS is not in this layout; skipped"
    continue
  }
  if {[set iterm [$inst findITerm $term_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1006 "pin $name of ECO_EXTRA_PINS is not on a net"
  }
  set net [$iterm getNet]
  dict set nets [$net getName] $net
  puts "route_eco: [$net getName], on $name, is routed again"
}

# --- placement of the moved cells ---
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match {FILLER_*} [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
if {[dict size $fill_masters] == 0} {
  utl::error FLW 1001 "no fill cells in the routed database"
}
remove_fillers
set moved {}
foreach move $moves {
  dict set moved [[lindex $move 0] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach move $moves {
  lassign $move inst x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
# the tree buffers on their straps stay where they are put; the cells under them move aside
foreach inst $::eco_locked_moves {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [concat $locked $::eco_locked_moves] {
  $inst setPlacementStatus PLACED
}
foreach move $moves {
  set inst [lindex $move 0]
  lassign [$inst getLocation] x y
  puts "route_eco: [$inst getName] placed at ([eco_um $x], [eco_um $y]) um"
}

# --- routing ---
# gcell grid, for guides on whole gcells
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  utl::error FLW 1003 "the routed database has no gcell grid"
}
set die [$block getDieArea]
proc eco_snap {lines value up limit} {
  set best [expr {$up ? $limit : 0}]
  foreach line $lines {
    if {$up && $line >= $value && $line < $best} {
      set best $line
    } elseif {!$up && $line <= $value && $line > $best} {
      set best $line
    }
  }
  return $best
}
proc eco_gcells {x0 y0 x1 y1} {
  global grid_x grid_y die
  list [eco_snap $grid_x $x0 0 0] [eco_snap $grid_y $y0 0 0] \
    [eco_snap $grid_x [expr {max($x1, $x0 + 1)}] 1 [$die xMax]] [eco_snap $grid_y [expr {max($y1, $y0 + 1)}] 1 [$die yMax]]
}
# a guide names the layer it joins by a via: the one above, or its own at the top of a stack
proc eco_guide {net layer via box} {
  global tech
  set rect [odb::Rect]
  $rect init {*}$box
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
}
set guided {}
foreach move $moves {
  foreach iterm [[lindex $move 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
      dict set guided [$net getName] $net
    }
  }
}
dict for {name net} $guided {
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 1004 "net $name of a moved cell reaches a port; its guides would need the port's pins"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach layer {M1 M2 M3 M4} via {M2 M3 M4 M4} {
      eco_guide $net $layer $via [eco_gcells $cx $cy $cx $cy]
    }
  }
  set span [eco_gcells [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set layers [expr {[$net getSigType] eq "CLOCK" ? {M4 M5 M6} : {M2 M3 M4 M5 M6}}]
  foreach layer $layers via [concat [lrange $layers 1 end] [lindex $layers end]] {
    eco_guide $net $layer $via $span
  }
  puts "route_eco: $name guided over ([join [lmap v $span {eco_um $v}] {, }]) um on $layers"
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 995 "net $name has no route guides"
  }
}
utl::info FLW 1002 "[dict size $nets] nets to route again in detail, [dict size $guided] of them on new guides"
detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1

# fill after routing, as in the flow
filler_placement [dict keys $fill_masters]
global_connect
check_placement

set fh [open $::env(ECO_DRC_OUT)]
set left [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
puts "route_eco: $markers markers before, [llength $moves] cells moved, [dict size $nets] nets routed\
  again, $left markers after"
write_db $::env(ECO_ODB_OUT)
