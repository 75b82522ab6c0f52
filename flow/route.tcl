source flow/open.tcl
source flow/detail.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
if {![grt::have_routes]} {
  error "no global routes in $::env(FLOW_IN)"
}

flow_detail_route $::env(FLOW_OUT)/reports/route_drc.rpt
check_placement -verbose

write_db $::env(FLOW_DB)
