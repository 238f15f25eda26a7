# Applies the top's Vt swaps (flow/cluster/eco_vt.tcl's kept list) to the routed top database.
# The flavours share footprint and pins, so the wiring stays as it is; the database, the netlist
# and the DEF from which the GDS is streamed are written again.
#
# ECO_ODB      routed top database, rewritten in place
# ECO_SWAPS    "instance master" lines
# ECO_VERILOG  netlist written after the swaps
# ECO_DEF      DEF written after the swaps

proc stop {message} {
  puts "eco_vt_apply: FAIL $message"
  exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_{211120,220122,220123}.lib*] {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set fh [open $::env(ECO_SWAPS)]
set text [string trim [read $fh]]
close $fh
set swapped 0
foreach line [split $text "\n"] {
  if {[llength $line] != 2} {
    stop "unparsed line in $::env(ECO_SWAPS): $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    stop "swap $name to $master_name: no such instance or master"
  }
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $old -> old_stem]
      || $stem ne $old_stem} {
    stop "swap $name from $old to $master_name is not a change of flavour"
  }
  $inst swapMaster $master
  incr swapped
}
puts "eco_vt_apply: $swapped top cells swapped"

write_db $::env(ECO_ODB)
# The netlist leaves out the cells that have no timing view (fill, decap, taps), as the flow's own
# final netlist does; the partitions stay in it as blocks.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
write_def $::env(ECO_DEF)
