# probe: wire capacitance of a sample of signal nets, estimated from r27's global routes (the
# global-route stage's database routed again) and extracted from r27's routed layout
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
foreach {layer adjustment} $flow_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set names {}
foreach l [split [string trim [exec cat $::env(SAMPLE)]] "\n"] { lappend names [lindex $l 0] }
proc wirecaps {names} {
  set r {}
  foreach n $names {
    utl::redirectStringBegin
    report_net -digits 4 $n
    set t [utl::redirectStringEnd]
    if {[regexp {Wire capacitance: *([0-9.]+(?:e-?[0-9]+)?)} $t -> c]} { lappend r $c } else { lappend r NA }
  }
  return $r
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set gr [wirecaps $names]
set f [open $::env(OUT) w]
foreach n $names g $gr { puts $f "$n $g" }
close $f
