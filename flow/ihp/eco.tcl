# the repair on the routed layout is on
set flow_eco_repair 1

# margins of the repair on the routed layout (ns), timed on its extracted wires
set flow_eco_setup_margin 0.05
set flow_eco_hold_margin 0.03

# electrical repair on the routed layout: slew and load with the flow's margins, and no
# long-wire buffering, which on a routed layout adds cells across routed wires (in a trial
# on run r15 its buffers, timed without wires, came out as sg13g2_buf_1 driving up to 117 fF
# and routed setup went from -0.738 to -1.639 ns)
set flow_eco_repair_design {-slew_margin 10 -cap_margin 10}

# a class that is not met may read this much worse after the change (ns) before the change
# is dropped: an allowance for the extraction of the unchanged nets, which is made anew
set flow_eco_tolerance 0.005

# gates of one strength whose output slew on the extracted wires exceeds 0.35 ns on a violating
# path get a buffer at their own place (run r31: the worst path's three slowest stages; run r47:
# the last gates of the two worst paths left unbuffered at 0.43 and 0.49 ns)
set flow_eco_weak_drivers {0.35 sg13g2_buf_8}
