# margins of the repair on the routed layout (ns), timed on its extracted wires
set flow_eco_setup_margin 0.05
set flow_eco_hold_margin 0.03
