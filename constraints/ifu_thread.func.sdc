# Thread partition, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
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
# Hold scan_en low, except in the layout flow, which leaves it free so that
# its hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical environment
# Timing views of the partition are written without port drivers, so that the top does not count the driver twice.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# minimum input delays
# Each stands at least 35 ps below the earliest arrival that the top gives its group, so that the partition adds no hold
# buffer where the top's registers already hold the input. They count from the mean arrival at the registers and apply
# once the tree is built. Before it, the placement's setup repair takes them as room for hold and rebuffers enough to
# take the placed utilization past its bound.
set tree_built [expr {[llength $outside] > 2}]

# north inputs from top registers across the channel
set north_inputs [get_ports {rst_n cfg_enable cfg_start_pc[*] cfg_cache_enable cfg_invalidate fr_take lb_valid lb_data[*] lb_epoch[*]}]
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min [expr {$tree_built ? 35 : 0}] $north_inputs

# scan inputs straight from the top's scan ports
# The top's scan ports have a minimum input delay of 0 at the top's own reference, and flat timing of run R19 missed
# hold by 7.1 ps from them into the partitions' first scan flops with a minimum of 5 ps here. The scan inputs therefore
# take a negative minimum, so that the partition holds them 20 ps longer. It applies from the start, since it gives the
# placement's repair no room for hold.
set scan_inputs [get_ports scan_in[*]]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min -20 $scan_inputs
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# redirect from the top register beside the issue pins
# rd_pc addresses both cache SRAMs directly, and the wire to P3 runs the whole height of P2 and its channel.
set redirect_inputs [get_ports {rd_valid rd_pc[*]}]
set_input_delay {*}$outside -max 400 $redirect_inputs
set_input_delay {*}$outside -min [expr {$tree_built ? 50 : 0}] $redirect_inputs

# issue handshake from top logic behind issue_ready
# issue_ready arrives 610 ps into the cycle at the top, so these leave the partition about 300 ps. The top's issue_ready
# port reaches pk_take through the scheduler's gates alone, 34.9 ps after the reference in run R19, which leaves no room
# for the margin, so the minimum stays 0.
set issue_inputs [get_ports {pk_take iss_acc}]
set_input_delay {*}$outside -max 780 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs

# registered outputs to the top
set registered_outputs [get_ports {fr_valid fr_pc[*] fr_flush lb_credit[*] init_busy pk_valid pk_data[*] pk_hit pk_cached scan_out[*]}]
set_output_delay {*}$outside -max 700 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
