set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc bus {name from to} {
  set names {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# command edges
# Each command port stands on the die edge straight across from the partition pin that drives or
# takes it, so the top's command wires are short and run in pin order.
set command_pins 0
for {set n 0} {$n < 8} {incr n} {
  set inst [$block findInst u_channel$n]
  set edge [expr {$n < 4 ? $die_top : $die_bottom}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^cmd_(.*)$} $pin -> suffix]} {
      continue
    }
    set port "cmd${n}_$suffix"
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 951 "u_channel$n/$pin has no top port $port"
    }
    set box [$iterm getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $port -layer M5 -location [list $track $edge] -pin_size {0.024 0.6} -force_to_die_boundary
    incr command_pins
  }
}
utl::info FLW 952 "Placed $command_pins command ports opposite their partition pins"

# west edge, north to south
# The north row's notice lanes and scan chains lead, fabric port 0 follows, the clock, reset and
# test straps sit on the spine's centre line next to the clock mux, and the south row's buses
# follow fabric port 1.
set north_lanes {}
set south_lanes {}
for {set n 0} {$n < 4} {incr n} {
  lappend north_lanes "notice_valid\[$n\]" {*}[bus notice_tag [expr {16 * $n}] [expr {16 * $n + 15}]]
  lappend south_lanes "notice_valid\[[expr {$n + 4}]\]" {*}[bus notice_tag [expr {16 * $n + 64}] [expr {16 * $n + 79}]]
}
set west_pins [concat $north_lanes [bus scan_in 0 7] [bus scan_out 0 7] \
  fab0_ready fab0_valid [bus fab0_data 95 0] \
  clk scan_clk test_mode scan_en rst_n \
  fab1_ready fab1_valid [bus fab1_data 95 0] \
  [bus scan_out 15 8] [bus scan_in 15 8] $south_lanes]

# M4 tracks are 0.048 um apart from an offset of 0.012 um; a pin every fourth track
set spine_middle [expr {([ord::dbu_to_microns [[[$block findInst u_channel0] getBBox] yMin]] + \
  [ord::dbu_to_microns [[[$block findInst u_channel4] getBBox] yMax]]) / 2.0}]
set pitch 0.192
set y [expr {$spine_middle + ([lsearch -exact $west_pins clk] + 0.0) * $pitch}]
foreach name $west_pins {
  set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M4 -location [list $die_left $track] -pin_size {0.6 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

if {![all_pins_placed]} {
  utl::error FLW 953 "a port of the cluster has no place in the pin plan"
}
