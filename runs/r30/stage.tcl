# probe: the path to product[56] with estimated wires on one stage's database
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
if {$::env(PROP)} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement
set ep [get_pins u_mdu.product*56*/D]
report_checks -to $ep -fields {cap slew fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 1
