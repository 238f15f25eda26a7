# insertion at the slow corner
source /opt/signoff/sdc.tcl
set port_arrival [get_property [sta::get_port_pin [lindex [get_ports clk] 0]] arrival_max_rise]
for {set n 0} {$n < 8} {incr n} {
  set arrival [get_property [get_pins u_channel$n/clk] arrival_max_rise]
  puts [format "clock insertion u_channel$n/clk %.1f ps" [expr {$arrival - $port_arrival}]]
}
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
  lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
}
set arrivals [lsort -real $arrivals]
puts [format "clock insertion top registers: %d, mean %.1f ps, %.1f to %.1f ps" [llength $arrivals] \
  [sta::time_sta_ui [dict get $means slow]] [lindex $arrivals 0] [lindex $arrivals end]]

# slack
report_clock_min_period
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
