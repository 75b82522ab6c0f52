set wires $::env(GAP_WIRES)

# placement as the flow's timing stage reads it, estimated wires and ideal clocks
if {$wires eq "placement"} {
  source flow/timing.tcl
} else {
  set flow_corners slow
  source flow/open.tcl
  unset ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  flow_read_sdc constraints/exu_ihp.func.sdc
  set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

  # global routes estimated as the flow does, routed layouts with the flow's extraction
  if {$wires eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    read_spef -corner slow $wires
  }
}

# worst setup path of each endpoint, as the sign-off lists them in sta.tsv
set file [open $::env(GAP_OUT) w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  puts $file [join [list [format %.6f [expr {[$end slack] * 1e9}]] \
    [sta::get_full_name [$end pin]] \
    [sta::get_full_name [get_property $end startpoint]] \
    [$end check_role]] \t]
}
close $file
puts [format "worst setup %.3f ns, tns %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# worst path to each listed endpoint
foreach pin [split $::env(GAP_PATHS)] {
  puts "path to $pin"
  report_checks -path_delay max -to [get_pins [string map {[ \\[ ] \\]} $pin]] -fields {slew cap fanout} -digits 3
}
