# the repair is off: in trials on the routed databases of runs r13 and r14, detailed routing
# after it counted 510,764 (ASAP7) and 104,070 (IHP) violations at 30% of its first pass
set flow_eco_repair 0

# margins of the repair on the routed layout (ns), timed on its extracted wires
set flow_eco_setup_margin 0.05
set flow_eco_hold_margin 0.03
