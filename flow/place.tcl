source flow/open.tcl
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# the datapath registers are fixed, so the logic settles around them
global_placement -density [expr {$flow_utilization + $flow_density_margin}] -timing_driven -routability_driven

write_db $::env(FLOW_DB)
