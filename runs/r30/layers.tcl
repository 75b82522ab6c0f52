# probe: per-layer wire length of the sampled nets, routed (route.odb) or global routes (global_route.odb routed again)
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
foreach {layer adjustment} $flow_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set names {}
foreach l [split [string trim [exec cat $::env(SAMPLE)]] "\n"] { lappend names [lindex $l 0] }
if {$::env(MODE) eq "gr"} {
  global_route -congestion_iterations 100
  report_wire_length -net $names -global_route -verbose -file $::env(OUT)
} else {
  report_wire_length -net $names -detailed_route -verbose -file $::env(OUT)
}
