# probe: setup with estimated wires before and after improve_placement on one stage's database
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set_propagated_clock [all_clocks]
remove_fillers
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
report_checks -to [get_pins u_mdu.product*56*/D] -format end
set t0 [clock seconds]
improve_placement {*}$::env(DPO_ARGS)
puts "improve_placement took [expr {[clock seconds]-$t0}] s"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
report_checks -to [get_pins u_mdu.product*56*/D] -format end
report_checks -path_delay max -format end -group_path_count 10
