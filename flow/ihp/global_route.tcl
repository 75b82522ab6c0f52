# every net is routed again after timing repair: in run r21 the incremental routing of the
# repaired nets, into the capacity left by the others, sent 61 nets more than 100 um beyond their
# pins' box (up to 505 um, across the height of the die), and slack at global routing went from
# the repair's -1.321 ns to -2.765 ns, an xor2_1 driving 215 fF on a detoured net
set flow_global_reroute 1
# legalisation after repair moved resized cells of the multiplier's final add up to 200 um, where
# the band was at 97% (run r27): the optimiser follows each legalisation; on r27's global-route
# database it took the worst estimated setup from -1.873 to -1.405 ns
set flow_improve_placement 1
# gates that the kit makes in one strength only drive long wires on the multiplier's paths: those
# on a violating path whose output slew exceeds 0.5 ns get a sg13g2_buf_8 ahead of the setup repair,
# so that legalisation and the full reroute take them in, as the ECO's do after routing (run r37,
# from r33's tree database: routed setup -1.836 to -1.407 ns before the ECO)
set flow_weak_drivers {0.5 sg13g2_buf_8}
