read_db $::env(IR_SOURCE_ODB)
set block [ord::get_db_block]

# the supply nets keep their pins and lose every strap and rail
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_db $::env(IR_FAULT_ODB)
