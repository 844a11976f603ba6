# Instruction front end top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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
# Hold test_mode high so that the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core-clock ports
# In test mode the resets bypass their synchronizers and are timed as data.
set core_inputs [get_ports {rst_n line_valid line_data[*] line_tid[*] fetch_ready redirect_valid redirect_pc[*] redirect_tid[*] issue_ready}]
set core_outputs [get_ports {fetch_valid fetch_pc[*] fetch_tid[*] line_ready issue_valid issue_packet[*] issue_tid[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric-clock ports
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan chains
# Bits 26 to 0 are the core-clock chains of the partitions and the top, bit 27 the fabric-clock chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_inputs [get_ports scan_in[$bit]]
  lappend core_scan_outputs [get_ports scan_out[$bit]]
}
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports scan_in[27]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[27]]
set_output_delay {*}$fabric -max 3000 [get_ports scan_out[27]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[27]]

# core and fabric clock crossings
# The request and acknowledge synchronizers still join the two clocks in shift. Bound every crossing to one shift period and drop its hold check, since the tester may skew the two clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
