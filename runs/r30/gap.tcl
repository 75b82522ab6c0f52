# probe: the worst routed path timed on the same layout with estimated wires and with the extraction
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ep [get_pins u_mdu.product*56*/D]
puts "== estimated (placement) on the routed layout"
report_checks -to $ep -fields {cap slew fanout input_pins} -digits 3 -format full_clock_expanded
puts "== worst with estimates"
report_worst_slack -max -digits 3
report_tns -digits 1
read_spef $::env(SPEF)
puts "== extracted"
report_checks -to $ep -fields {cap slew fanout input_pins} -digits 3 -format full_clock_expanded
report_worst_slack -max -digits 3
report_tns -digits 1
