source /opt/signoff/sdc.tcl

# clk
set period 1176.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode
# test_mode is low outside test, so the score macros follow their read and write enables.
# scan_en is low outside test, so every scan flop takes D and every clock gate follows its enable.
# Its own paths to the SE pins and clock-gate test enables are timed in shift mode, against
# scan_clk (channel_shift.sdc).
# The implementation flow sets SCAN_ENABLE_FREE and leaves both free, so that hold repair also
# covers the shift paths into SI, and so that test_mode's net, which reaches all eight macros,
# is buffered (a net under case analysis gets no port buffer and no repair: unbuffered, it
# reached 562 ps of slew at SS). The flow then times scan_en against clk from the 60% input
# budget, which is tighter than shift mode needs.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The score macro's corner views are scaled from a typical-only view (scripts/macro_views.py), so it
# keeps the 10% derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The command outputs can reach the top's command port with no buffer in between, so they
# carry the 10 fF that the top's port is given.
set_load 10 [get_ports {cmd_valid cmd_data[*] cmd_paused}]

set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# request
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# configuration ring
set_input_delay {*}$outside -max $budget [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_out_valid cfg_out_data[*]}]

# epoch
set_input_delay {*}$outside -max $budget [get_ports {epoch[*]}]
set_input_delay {*}$outside -min 0 [get_ports {epoch[*]}]

# notice
set_output_delay {*}$outside -max $budget [get_ports {notice_valid notice_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {notice_valid notice_tag[*]}]

# command
# 660 ps is the top's 590 ps command budget plus 70 ps of top wire and buffer.
set_output_delay {*}$outside -max 660 [get_ports {cmd_valid cmd_data[*] cmd_paused}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] cmd_paused}]
set_input_delay {*}$outside -max $budget [get_ports cmd_pause]
set_input_delay {*}$outside -min 0 [get_ports cmd_pause]

# test
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
# Each chain ends in a lockup latch that opens on the falling edge, so scan_out is valid only
# from mid-cycle. With the built tree the latch opens up to 80 ps after the mean arrival, which
# leaves the outside 25% of the period.
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
