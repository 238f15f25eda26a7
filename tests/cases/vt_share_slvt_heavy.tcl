read_db $::env(VT_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# every third logic cell of another flavour becomes SLVT, which puts the share near a third
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> cell flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr count
  set slvt [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$count % 3 == 0 && $slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}
write_db $::env(VT_FAULT_ODB)
