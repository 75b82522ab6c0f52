# r29 probe: placed setup slack at the D pins of product bits 56, 40 and 63
# run from the repository root: FLOW_KIT=ihp FLOW_IN=<repair.odb> FLOW_SCAN_FREE=1 openroad -exit -no_init -threads 4 runs/r29/probe_product.tcl
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
estimate_parasitics -placement
foreach b {56 40 63} { foreach c [get_cells "u_mdu.product?${b}?*"] { foreach q [get_pins -of_objects $c -filter "direction == input"] { if {[string match */D [get_full_name $q]]} { puts [format "bit %s slack %.3f" $b [get_property $q slack_max]] } } } }
