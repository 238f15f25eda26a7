set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set middle [expr {($die_left + $die_right) / 2.0}]

# Pins stay between the macro columns, so that no port wire has to cross a macro.
# The span follows the columns' width and halo and the core margin.
set reach [expr {$::env(CHANNEL_MARGIN) + 8.36 + 4.0}]
set span_left [expr {$die_left + $reach}]
set span_right [expr {$die_right - $reach}]

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# spine edge, west to east
# Notices run west to the merge at the top's west edge, so they lead. The request and reset
# come next, up to the clock at the middle, and the epoch, ring and test buses follow it. The
# ring runs west to east in the north row and east to west in the south row, so its in and out
# buses stand side by side.
set spine_west [concat notice_valid [bus notice_tag 16] req_ready req_valid [bus req_data 50] rst_n]
set spine_east [concat [bus epoch 4] cfg_in_valid [bus cfg_in_data 8] cfg_out_valid [bus cfg_out_data 8] \
  test_mode scan_en]
for {set k 0} {$k < 8} {incr k} {
  lappend spine_east "scan_in\[$k\]" "scan_out\[$k\]"
}

# command edge, west to east
set command [concat cmd_pause cmd_paused cmd_valid [bus cmd_data 48]]

# M5 tracks are 0.048 um apart from an offset of 0.012 um
proc place_row {names from to y} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.6} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

place_row $spine_west $span_left [expr {$middle - 0.5}] $die_top
place_pin -pin_name clk -layer M5 -location [list [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}] $die_top] \
  -pin_size {0.024 0.6} -force_to_die_boundary
place_row $spine_east [expr {$middle + 0.5}] $span_right $die_top
place_row $command $span_left $span_right $die_bottom

if {![all_pins_placed]} {
  utl::error FLW 921 "a port of the partition has no place in the pin plan"
}
