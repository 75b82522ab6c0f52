source flow/open.tcl
source flow/rebuffer.tcl
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
if {$flow_clock_wire_layer ne ""} {
  set_wire_rc -clock -layer $flow_clock_wire_layer
}
estimate_parasitics -placement

# both trees start at their pins: clk from the middle of the south edge, ring_clk on the east edge
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$flow_cts_args
if {[info exists flow_clock_max_fanout]} {
  source flow/clock_fanout.tcl
  puts "clock split buffers: [flow_split_clock_fanout $block $flow_clock_max_fanout $flow_clock_split_buffer]"
}
detailed_placement
# where a kit's file says so, the detailed placement optimiser takes back the wire length that the
# tree's legalisation cost, ahead of timing repair
set flow_improve_placement 0
if {[file exists flow/$::env(FLOW_KIT)/cts.tcl]} {
  source flow/$::env(FLOW_KIT)/cts.tcl
}
if {$flow_improve_placement} {
  improve_placement
  check_placement -verbose
}
estimate_parasitics -placement

# the port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
estimate_parasitics -placement
report_clock_skew -digits 3

set stage cts_tree
source flow/slack.tcl

repair_timing -setup {*}$flow_repair_timing
if {[remove_rebuffer_chains $block]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering {*}$flow_repair_timing
}
repair_timing -hold -hold_margin $flow_hold_margin {*}$flow_repair_timing
detailed_placement
check_placement -verbose
global_connect
flow_check_setup

estimate_parasitics -placement
set stage cts
source flow/slack.tcl
report_clock_skew -digits 3 >> $report

write_db $::env(FLOW_DB)
