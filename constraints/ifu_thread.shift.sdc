# Thread partition, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# test mode
# Hold scan_en high so that every flop shifts.
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Every minimum input delay is that of func, which the layout flow repairs hold to.

# scan chains
# The top passes its scan ports straight through, so 0.5 ns of wire is added to its 3.0 ns budget.
set_input_delay {*}$outside -max 3500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min -20 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 3500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# other ports from and to top registers
set north_inputs [get_ports {rst_n cfg_enable cfg_start_pc[*] cfg_cache_enable cfg_invalidate fr_take lb_valid lb_data[*] lb_epoch[*]}]
set_input_delay {*}$outside -max 3000 $north_inputs
set_input_delay {*}$outside -min 35 $north_inputs
set redirect_inputs [get_ports {rd_valid rd_pc[*]}]
set_input_delay {*}$outside -max 3000 $redirect_inputs
set_input_delay {*}$outside -min 50 $redirect_inputs
set issue_inputs [get_ports {pk_take iss_acc}]
set_input_delay {*}$outside -max 3000 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set other_outputs [get_ports {fr_valid fr_pc[*] fr_flush lb_credit[*] init_busy pk_valid pk_data[*] pk_hit pk_cached}]
set_output_delay {*}$outside -max 3000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
