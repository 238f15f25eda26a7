source /opt/signoff/sdc.tcl

# scan_clk
# clk is asynchronous to scan_clk and is created only in functional mode, because in shift mode
# the root clock mux gives scan_clk the whole tree.
set period 10000.0
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# shift mode
# test_mode is high for the whole of scan test, so the root clock mux passes scan_clk and blocks clk.
set_case_analysis 1 [get_ports test_mode]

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

set outside [at_mean_arrival scan_clk]
set budget [expr {0.3 * $period}]

# reset
# rst_n is asynchronous at the port and enters through the two-stage synchronizer, so its hold
# check is cut and its setup is bounded to one clk period, the same bound as in functional mode.
set_input_delay -clock scan_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Port registers keep shifting, so the functional ports keep the test budget of the period.
set inputs [get_ports {fab0_valid fab0_data[*] fab1_valid fab1_data[*] cmd*_pause}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {fab0_ready fab1_ready cmd*_valid cmd*_data[*] cmd*_paused notice_valid[*] notice_tag[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# test
# scan_en is not held by case analysis. It falls after the last shift edge and must settle at
# every SE pin and clock-gate test enable, in the top and in the partitions, before the capture
# edge, so it is timed against scan_clk like the other inputs, and the D paths are timed for the
# capture cycle.
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
