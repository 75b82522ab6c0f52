# r29 probe: worst placed setup slack at the D pins of register groups, slow corner, estimated wires
# run from the repository root: FLOW_KIT=ihp FLOW_IN=<repair.odb> FLOW_SCAN_FREE=1 openroad -exit -no_init -threads 4 runs/r29/probe_groups.tcl
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
estimate_parasitics -placement
foreach pattern {u_mdu.product* u_mdu.accumulator_sum* u_mdu.accumulator_carry* u_mdu.pending* u_alu.e1_result_q* u_mdu.result_data*} {
  set cells [get_cells $pattern]
  set worst 1e9
  set count 0
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] ne "" && [string match */D [get_full_name $pin]]} {
        set s [get_property $pin slack_max]
        if {$s ne "" && $s < $worst} { set worst $s }
        if {$s ne "" && $s < 0} { incr count }
      }
    }
  }
  puts [format "probe %-28s %4d cells, worst %.3f ns, %d D pins negative" $pattern [llength $cells] $worst $count]
}
puts [format "probe overall worst %.3f ns, tns %.1f ns" [expr {[sta::worst_slack_cmd max]*1e9}] [expr {[sta::total_negative_slack_cmd max]*1e9}]]
