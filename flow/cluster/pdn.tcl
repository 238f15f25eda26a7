# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes, width and pitch of each VDD and VSS pair in um
# M8 and M9 are sized from the partitions' 2.8 W/mm2 (scripts/cluster_ir_estimate.py). M7 lands on
# the partitions' M6 pins and also carries the top's vertical signals, so it stays sparse.
set straps {
  M5 {0.12 5.4}
  M6 {0.288 10.8}
  M8 {1.6 6.4}
  M9 {1.6 6.4}
}

# M7 pairs
# The drop analysis feeds a partition's current in at the middle of each of its M6 pins, so a
# tight M7 pair straddles the middle of every partition. The pitch divides the partition step.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first [[$block findInst u_channel0] getBBox]
set second [[$block findInst u_channel1] getBBox]
set middle [expr {([ord::dbu_to_microns [$first xMin]] + [ord::dbu_to_microns [$first xMax]]) / 2.0}]
set step [ord::dbu_to_microns [expr {[$second xMin] - [$first xMin]}]]
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch [expr {$step / round($step / 10.8)}]
set m7_offset [expr {fmod($middle - ($m7_width + $m7_spacing) / 2.0 - $core_left, $m7_pitch)}]
dict set straps M7 [list $m7_width $m7_pitch]

# top grid
# M1 and M2 rails, M5 and M6 straps in the spine, the front end and the channels, and M7 to M9
# over the whole die. M5, M6, M8 and M9 pairs are spread to half a pitch, VSS after VDD.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M8 M9} {
  lassign [dict get $straps $layer] width pitch
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2.0 - $width}] \
    -offset [expr {$pitch / 4.0}] -extend_to_boundary
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing -offset $m7_offset \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing (V6 wants 45 nm), so the cuts are spaced out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their supply pins are their M6 straps; the top's M7 straps cross them and take vias. The halo is
# short along y so that the M5 straps of the spine still cross the first row's rails beside each
# partition, which otherwise hang off the rails' far ends.
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [lsort -unique $partition_cells] \
  -halo {1.08 0.27 1.08 0.27} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# strap sizes for the drop estimate and the bump feed points
set summary [open $::env(RESULTS_DIR)/cluster_grid.json w]
set entries {}
dict for {layer size} $straps {
  lassign $size width pitch
  lappend entries "\"$layer\": \{\"width\": $width, \"pitch\": $pitch\}"
}
puts $summary "\{[join $entries {, }]\}"
close $summary
