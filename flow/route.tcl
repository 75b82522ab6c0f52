source flow/open.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
if {![grt::have_routes]} {
  error "no global routes in $::env(FLOW_IN)"
}

set drc $::env(FLOW_OUT)/reports/route_drc.rpt
set route_args [list -output_drc $drc -verbose 1]
detailed_route {*}$route_args

# antenna diodes need free sites, so the fill makes room for them and comes back after
set rounds 0
while {$flow_antenna_repair && [check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  filler_placement $flow_fill_cells
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(FLOW_OUT)/reports/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose

write_db $::env(FLOW_DB)
