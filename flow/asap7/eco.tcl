# margins of the repair on the routed layout (ps), timed on its extracted wires
set flow_eco_setup_margin 5
set flow_eco_hold_margin 5
