source flow/open.tcl
source flow/fanout.tcl
source flow/weak.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
foreach {layer adjustment} $flow_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(FLOW_OUT)/reports/congestion.rpt

# after timing repair, the changed nets are routed again incrementally, into the capacity that
# the other nets left, or, where a kit's file says so, every net is routed again
set flow_global_reroute 0
set flow_improve_placement 0
set flow_weak_drivers {}
if {[file exists flow/$::env(FLOW_KIT)/global_route.tcl]} {
  source flow/$::env(FLOW_KIT)/global_route.tcl
}

# legalisation ahead of the full reroute; where a kit's file says so, followed by the detailed
# placement optimiser, which takes back the wire length that legalisation costs where resized and
# new cells find no room (it moves thousands of cells, so only where every net is routed again)
proc flow_legalize {} {
  detailed_placement
  if {$::flow_improve_placement} {
    improve_placement
    check_placement -verbose
  }
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
set stage global_route_first
source flow/slack.tcl

# repair with the wires of the global routes; moved cells are routed again
flow_repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# rebuffer chains stay here: remove_buffers crashes in the global router once routes exist
estimate_parasitics -global_routing
# where a kit's file says so, a gate on a violating path whose output slew exceeds the limit gets
# a buffer at its own place ahead of the setup repair, as in the ECO (flow/weak.tcl)
if {[llength $flow_weak_drivers]} {
  puts "weak-driver buffers: [flow_buffer_weak_drivers {*}$flow_weak_drivers repair_weak]"
  estimate_parasitics -global_routing
}
repair_timing -setup {*}$flow_repair_timing
# setup repair merges buffers after the electrical repair: drivers left over their fanout limit
# are split (flow/fanout.tcl)
puts "fanout split buffers: [flow_split_fanout $flow_fanout_buffer]"
repair_timing -hold -hold_margin $flow_hold_margin {*}$flow_repair_timing
if {$flow_global_reroute} {
  flow_legalize
  global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
  # the new routes move hold slack (on r21's repaired IHP database from -0.023 to -0.100 ns);
  # hold buffers are short local nets, routed incrementally
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $flow_hold_margin {*}$flow_repair_timing
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
}

if {$flow_antenna_repair} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  check_antennas -report_file $::env(FLOW_OUT)/reports/global_route_antennas.txt
}

# fill before detailed routing, so that the router sees every cell
filler_placement $flow_fill_cells
check_placement -verbose
global_connect
flow_check_setup

estimate_parasitics -global_routing
set stage global_route
source flow/slack.tcl

write_db $::env(FLOW_DB)
