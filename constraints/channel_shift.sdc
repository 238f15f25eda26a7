source /opt/signoff/sdc.tcl

# scan_clk
# In shift mode the top's clock mux puts scan_clk on the partition's clock port.
set period 10000.0
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# shift mode
# test_mode is high for the whole of scan test, which holds the score macros' enables low.
set_case_analysis 1 [get_ports test_mode]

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

set outside [at_mean_arrival scan_clk]
set budget [expr {0.6 * $period}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# Each chain ends in a lockup latch that opens on the falling edge, so scan_out is valid only
# from mid-cycle and the outside gets 40% of the period.
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Port registers keep shifting, so the functional ports keep the budget of the period.
set inputs [get_ports {rst_n req_valid req_data[*] cfg_in_valid cfg_in_data[*] epoch[*] cmd_pause}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {req_ready cfg_out_valid cfg_out_data[*] notice_valid notice_tag[*] cmd_valid cmd_data[*] cmd_paused}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# test
# scan_en is not held by case analysis. It falls after the last shift edge and must settle at
# every SE pin and clock-gate test enable before the capture edge, so it is timed against
# scan_clk like the other inputs, and the D paths are timed for the capture cycle.
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
