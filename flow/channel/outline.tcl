set block [ord::get_db_block]
set db [ord::get_db]

# scan replacement
# The kit's scan flops have QN only, like the DFFHQN flops that synthesis leaves,
# so D, CLK and QN keep their nets and SE joins scan_en. SI is stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in the netlist"
}
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      utl::error FLW 902 "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
utl::info FLW 903 "Replaced $replaced flops by scan flops"

# outline
# The die is a 3:2 rectangle, short edge on the spine, sized so that cells and macros fill
# CHANNEL_UTILIZATION percent of the core. Width steps by 0.432 um (sites and M5 tracks),
# height by 0.54 um (two rows).
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set margin $::env(CHANNEL_MARGIN)
set aspect $::env(CHANNEL_ASPECT)
set core_area [expr {$area * 100.0 / $::env(CHANNEL_UTILIZATION)}]
if {[info exists ::env(CHANNEL_DIE_SIZE)]} {
  lassign $::env(CHANNEL_DIE_SIZE) width height
} else {
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {ceil($width * $aspect / 0.54) * 0.54}]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 904 [format "Cells and macros %.1f um2, die %.3f x %.3f um, core %.1f%% full" \
  $area $width $height [expr {100.0 * $area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
