source /opt/signoff/sdc.tcl

# clk
# scan_clk is asynchronous to clk and is created only in shift mode, where the root clock mux
# gives it the whole tree, so no path runs between the two clocks in either mode.
set period 1176.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode
# test_mode is low outside test, so the root clock mux passes clk and blocks scan_clk.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside test, so every scan flop takes D and every clock gate follows its enable.
# The implementation flow sets SCAN_ENABLE_FREE and leaves it free, so that hold repair also covers
# the shift paths into SI.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en never changes in functional operation, so its setup is cut here rather than timed
  # against clk: shift mode times it against scan_clk (cluster_shift.sdc, and channel_shift.sdc
  # inside the partitions) with 30% of the scan period, which the flow does not need to repair.
  # Its hold stays timed, against clk, from the same -min 0 at the top registers' mean clock
  # arrival with the same hold uncertainty as in shift mode, on the same tree behind the root clock
  # mux, so the flow's hold repair covers the SE pins and clock-gate test enables. With the whole
  # path cut here, the tenth top missed hold in shift mode at sign-off by 17.6 ps at FF on
  # gen_port[1].u_ingress.spare_data[55], whose clock arrives 47.7 ps after that mean while scan_en
  # reached it through two buffers. Sign-off's functional mode holds scan_en at 0 (above).
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
# The partition's Liberty views are per corner, and the typical-only score macro sits inside the
# partition, so this level has no cell that needs the 10% derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cmd*_valid cmd*_data[*] cmd*_paused}]

set outside [at_mean_arrival clk]

# reset
# rst_n is asynchronous at the port and enters through the two-stage synchronizer, so its hold
# check is cut and its setup is bounded to one clk period, which keeps the wire to the first
# stage short and lets the specified reset length cover the release cycle.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fabric ports
set fabric_inputs [get_ports {fab0_valid fab0_data[*] fab1_valid fab1_data[*]}]
set_input_delay {*}$outside -max 530 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 530 [get_ports {fab0_ready fab1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fab0_ready fab1_ready}]

# commands
set command_outputs [get_ports {cmd*_valid cmd*_data[*] cmd*_paused}]
set_output_delay {*}$outside -max 590 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs
# cmdN_pause comes from the refresh logic beside the PHY that takes the commands, over the same
# distance, so it gets the command budget of 590 ps. With 70 ps of top wire and buffer this stays
# inside the partition's 60% input budget.
set_input_delay {*}$outside -max 590 [get_ports {cmd*_pause}]
set_input_delay {*}$outside -min 0 [get_ports {cmd*_pause}]

# notices
set notice_outputs [get_ports {notice_valid[*] notice_tag[*]}]
set_output_delay {*}$outside -max 470 $notice_outputs
set_output_delay {*}$outside -min 0 $notice_outputs

# test
set test_budget [expr {0.5 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
