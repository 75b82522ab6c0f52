# units: ns and pF

# clocks at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.180 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_mode and scan_en are high while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# every port at half the shift period, on the clock that times it
set inputs [get_ports -filter "direction == input" {iss_* lsu_* scan_en scan_mode scan_in[0:6]}]
set outputs [get_ports -filter "direction == output" {iss_* lsu_* cmt_* err_* scan_out[0:6]}]
set_input_delay -max 20.0 {*}$core $inputs
set_input_delay -min 0 {*}$core $inputs
set_output_delay -max 20.0 {*}$core $outputs
set_output_delay -min 0 {*}$core $outputs
set inputs [get_ports {ring_in_* scan_in[7]}]
set outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay -max 20.0 {*}$ring $inputs
set_input_delay -min 0 {*}$ring $inputs
set_output_delay -max 20.0 {*}$ring $outputs
set_output_delay -min 0 {*}$ring $outputs

# asynchronous resets
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$ring [get_ports ring_rst_n]

# rst_n is asserted at any time, and in scan_mode it bypasses u_core_reset,
# so its only bound is the arrival within one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, for both clocks
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring clock to core clock: the request enters through a sync_2ff, and the
# write flag, address and data are held stable while it is raised, so each path
# needs only to arrive within one shift period
set ring_to_core [get_cells {u_ring.node_req_q* u_ring.node_write_q* u_ring.node_addr_q* u_ring.node_wdata_q*}]
set_max_delay 40.0 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# core clock to ring clock: the acknowledge enters through a sync_2ff, and the
# read data and status are held stable until the request falls, so each path
# needs only to arrive within one shift period
set core_to_ring [get_cells {u_ring.resp_ack_q* u_ring.resp_rdata_q* u_ring.resp_status_q*}]
set_max_delay 40.0 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

# ring_node_id is a static strap that the ring node and the core side both
# read; it never changes in operation, so it is bounded within one shift period into
# the core clock and one shift period into the ring clock rather than given a budget
set_input_delay 0 {*}$ring [get_ports ring_node_id*]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_node_id*] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_node_id*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_node_id*]
