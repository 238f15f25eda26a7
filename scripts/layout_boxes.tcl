read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_BOXES) w]

proc box {stream kind rect} {
  puts $stream "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $stream die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $stream macro [$inst getBBox]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^SDF|^DLL} [$master getName]]} {
    box $stream flop [$inst getBBox]
  } else {
    box $stream cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach rect [$pin getBoxes] {
      box $stream [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}] $rect
    }
  }
}
close $stream
