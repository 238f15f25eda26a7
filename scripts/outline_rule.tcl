# The partition's outline is the 3:2 rectangle whose core the synthesized netlist fills to 50%,
# with each flop counted as the scan flop that replaces it. Width steps by 0.432 um (sites and
# M5 tracks) and height by 0.54 um (two rows), as the floorplan builds it. The outline was frozen
# at 108.0 by 162.0 um (the 17,500 um2 goal of signoff/channel.limits.toml), so a netlist that
# needs more is judged against the frozen outline, and its fill of that core is reported.
set outline_utilization_pct 50.0
set outline_aspect 1.5
set outline_frozen {108.0 162.0}

# cell and macro area of a synthesized netlist, or an error message
proc synthesized_area {path} {
  if {![file readable $path]} {
    return -code error "cannot read the synthesized netlist $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    return -code error "$path holds no block ($message)"
  }
  set block [[$db getChip] getBlock]
  set dbu [$db getDbuPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
      set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        return -code error "[$inst getName] has no scan flop in the libraries of $path"
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  if {$cells == 0.0} {
    return -code error "$path has no standard cells"
  }
  return [dict create cells $cells macros $macros]
}

# die width and height for an area and a core margin
proc rule_outline {area margin} {
  set core_area [expr {$area * 100.0 / $::outline_utilization_pct}]
  set aspect $::outline_aspect
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set width [expr {ceil($width / 0.432 - 1e-9) * 0.432}]
  set height [expr {ceil($width * $aspect / 0.54 - 1e-9) * 0.54}]
  return [list $width $height]
}

# the outline a die must reach: the 50% outline, or the frozen one where that is smaller, with
# a note of the fill that the frozen core then has
proc required_outline {area margin} {
  lassign [rule_outline $area $margin] width height
  lassign $::outline_frozen frozen_width frozen_height
  if {$width * $height <= $frozen_width * $frozen_height + 0.0005} {
    return [list $width $height ""]
  }
  set fill [expr {100.0 * $area / (($frozen_width - 2 * $margin) * ($frozen_height - 2 * $margin))}]
  set note [format "the 50%% outline %.3f x %.3f um exceeds the frozen %.1f x %.1f um; the synthesized netlist fills %.1f%% of its core, over the 50%% sizing rule" \
    $width $height $frozen_width $frozen_height $fill]
  return [list $frozen_width $frozen_height $note]
}
