# units: ps and fF

# clocks
create_clock -name clk -period 1066 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_mode is low in operation
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in operation; the flow leaves it free so that shift paths get hold repair
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# issue and load-store ports
set inputs [get_ports -filter "direction == input" {iss_* lsu_*}]
set outputs [get_ports -filter "direction == output" {iss_* lsu_*}]
set_input_delay -max 427 {*}$core $inputs
set_input_delay -min 0 {*}$core $inputs
set_output_delay -max 427 {*}$core $outputs
set_output_delay -min 0 {*}$core $outputs

# commit and error
set outputs [get_ports {cmt_* err_*}]
set_output_delay -max 533 {*}$core $outputs
set_output_delay -min 0 {*}$core $outputs

# scan ports at half the period of the clock that shifts their chain; chain 7
# holds the ring clock flip-flops, so its two ports are timed on the ring clock
set inputs [get_ports {scan_en scan_mode scan_in[0:6]}]
set outputs [get_ports {scan_out[0:6]}]
set_input_delay -max 533 {*}$core $inputs
set_input_delay -min 0 {*}$core $inputs
set_output_delay -max 533 {*}$core $outputs
set_output_delay -min 0 {*}$core $outputs
set_input_delay -max 5000 {*}$ring [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$ring [get_ports {scan_in[7]}]
set_output_delay -max 5000 {*}$ring [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$ring [get_ports {scan_out[7]}]

# register ring at half the ring period
set inputs [get_ports {ring_in_*}]
set outputs [get_ports {ring_out_*}]
set_input_delay -max 5000 {*}$ring $inputs
set_input_delay -min 0 {*}$ring $inputs
set_output_delay -max 5000 {*}$ring $outputs
set_output_delay -min 0 {*}$ring $outputs

# the flow leaves scan_en free and bounds its own paths by the shift period at which it changes
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# asynchronous resets
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$ring [get_ports ring_rst_n]

# rst_n is asserted at any time and released through u_core_reset, so its only
# bound is the arrival within one core period at the synchronizer
set_max_delay 1066 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is likewise released through u_ring_reset and u_ring_reset_core;
# it is bounded by one period of the clock of each synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_max_delay 1066 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n]

# ring clock to core clock: the request enters through a sync_2ff, and the
# write flag, address and data are held stable while it is raised, so each path
# needs only to arrive within one core period
set ring_to_core [get_cells {u_ring.node_req_q* u_ring.node_write_q* u_ring.node_addr_q* u_ring.node_wdata_q*}]
set_max_delay 1066 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# core clock to ring clock: the acknowledge enters through a sync_2ff, and the
# read data and status are held stable until the request falls, so each path
# needs only to arrive within one ring period
set core_to_ring [get_cells {u_ring.resp_ack_q* u_ring.resp_rdata_q* u_ring.resp_status_q*}]
set_max_delay 10000 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

# ring_node_id is a static strap that the ring node and the core side both
# read; it never changes in operation, so it is bounded within one core period into
# the core clock and one ring period into the ring clock rather than given a budget
set_input_delay 0 {*}$ring [get_ports ring_node_id*]
set_max_delay 1066 -ignore_clock_latency -from [get_ports ring_node_id*] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_node_id*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_node_id*]
