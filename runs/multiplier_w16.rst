The multiplier at width 16 (runs r39 to r42)
============================================

Release 1.1 left ``exu_ihp`` at -1.240 ns setup, every missing endpoint in the multiplier. Its worst path
was the multiplicand's top bit broadcast through five ``sg13g2_buf_16`` (0.95 ns), 18 cells of Booth row
and 3:2 reduction logic (3.3 ns) and two weak gates into ``accumulator_carry[37]``. The change in the RTL
sets ``MUL_PASS_WIDTH`` to 16 on both levels, gives every control that the unit reads across the slices
one registered copy per 16-bit group, and lets a load return that lost a bubble to a multiply/divide
result go before the next one (review table, R22 to R28). The flow then places the MDU's datapath
registers in their slices. The sizes are in ``runs/r39_sizing.rst``.

Placement
---------

Each step was judged at placement (``make <kit>-timing``: slow corner, estimated wires at maximum RC,
scan flip-flops, clock gates, 5% derates and the clock uncertainty, ideal clocks), on provisional
outlines derived at 58% and 60% of the step's cell area at the floorplan, 4:1. The bar for routing was an
IHP placed worst slack of -0.30 ns or better (5% of the period) and ASAP7 no worse than r33c's +22.4 ps.

====== ============================================ =========== ========== =================== ==========
run    RTL and floorplan                            IHP WNS     IHP TNS    IHP worst path      ASAP7 WNS
====== ============================================ =========== ========== =================== ==========
r33c   release 1.1 (f1d6291), width 32, fixed die   -1.527 ns   -117.0 ns  multiplier          +22.4 ps
                                                                           accumulator
r40    2ca4fca, width 16 with group copies, MDU     -0.193 ns   -0.479 ns  E1 loop             +24.1 ps
       registers free
r41    MDU registers in slices (e698700 to          -0.743 ns   -17.3 ns   division step:      +7.8 ps
       c41b0a3)                                                            trial carry to 64
                                                                           multiplexers
r42    240cbb0: remainder select delayed to the     -1.130 ns   -10.1 ns   select, trial add   not read
       next step by group copies                                           and the carry back
                                                                           to ``low[0]``
r43    e6e7657: both stored remainders tried,       -1.581 ns   -13.9 ns   trial carry to the  +13.1 ps
       select after the adders                                             far group copy
r44    4fc5769: division step of two cycles         -0.721 ns   -4.61 ns   final add, carry    +101.7 ps
                                                                           across 80 bits
r45    1ef1eaa: final add's high half added for     -0.628 ns   -9.27 ns   remainder-sign copy +30.5 ps
       both carries in, selected by the low                                through the gate in
       half's carry out                                                    front of the final
                                                                           add
r46    the gate in front of the final add moved     -0.198 ns   -1.39 ns   E1 loop, bypass     +37.8 ps
       into the division's last cycle (frozen as                           select copy to
       0e6de46)                                                            result bit 63
====== ============================================ =========== ========== =================== ==========

============================== ============= ============= ============= ============= =============
figure                         r33c          r40           r41           r44           r46
============================== ============= ============= ============= ============= =============
IHP die (um)                   2,162.160 x   2,056.320 x   2,056.320 x   2,056.320 x   2,056.320 x
                               540.540       514.080       514.080       514.080       514.080
IHP cell area at floorplan     674,737 um2   609,491 um2   609,491 um2   610,419 um2   607,505 um2
IHP utilization at floorplan   59.23%        59.85%        59.85%        59.94%        59.66%
IHP cells after placement      56,908        47,866        47,965        48,014        48,099
IHP MDU band after placement   90 to 98%     60.5%         65.7%         66.5%         66.0%
ASAP7 die (um)                 196.560 x     189.000 x     189.000 x     192.240 x     189.000 x
                               49.140        47.250        47.250        48.060        47.250
ASAP7 utilization at floorplan 57.96%        57.82%        57.82%        57.82%        58.24%
ASAP7 cells after placement    39,354        36,310        36,430        37,727        36,511
============================== ============= ============= ============= ============= =============

r40 met both bars with the MDU's registers left to the placer, its failing IHP endpoints in the E1 loop.
Fixing the registers in their slices (r41) stretched the division step across the die: the trial
subtraction's carry out, computed at the east end, selected 64 remainder bits back to the west, and on
ASAP7 the dividend's top bit ran from slice 63 to the adder's bit 0. Three single-cycle forms were tried
and dropped. Delaying the select to the next step by group copies of the quotient bit (r42) put a
multiplexer in front of the 65-bit add and left the carry out to travel back to ``low[0]``. Trying both
stored remainders and selecting after the adders (r43) removed the front multiplexer, but the carry out
still had to reach the far group copy, through a weak gate that placement left unbuffered. In every form a
65-bit add across the slices and a return across them took more than the 5.8 ns available. The step was
then split over two cycles (r44): the low 33 bits of the difference and their carry in the first, the
high bits, the quotient bit and the select in the second. A division takes 130 cycles in the operation
stage instead of 66. The multiplier pass met in every run from r40 on.

The next worst path of r44 was the final add's carry across its 80 bits. Rather than a further cycle for
the done stage, which would have needed the accumulator held through it, or 80 flip-flops to hold its
high half, the high 40 bits are added for both carries in and selected by the low half's carry out
(r45). That left the inversion of a remainder to be negated and the mask of the division's carry in
front of the add, two gates (r45's worst path). The division's last cycle now inverts the remainder in
the accumulator, and the second cycle of each step clears its carry (r46), so the final add has no gate
in front. r46 met both bars, and its RTL was frozen with the outlines derived from its cell area at the
floorplan (specification, Floorplan). Neither a further cycle for the final add nor the pass register
of R26 was needed.

Placement estimate against sign-off (r33)
-----------------------------------------

On r33's layout, over the 100 endpoints that are worst at sign-off, sign-off slack minus placed slack
(``repair.odb`` through the flow's timing stage) has a mean of -0.127 ns and a median of -0.193 ns; 66 of
the 100 are worse at sign-off. Taken from the placed side, the 100 worst placed endpoints end a mean of
0.167 ns better at sign-off, and the two sets share 60 endpoints. Split in steps over sign-off's worst
100, the changes after placement gain a mean of 0.035 ns, the extracted wires cost 0.049 ns and the
propagated clocks 0.113 ns (every endpoint between 0.016 and 0.195 ns). The last step reproduces sign-off
to 1 ps on each of the 100.

===================================================== ======= ======= ======= =======
sign-off minus placed, ns                             mean    median  min     max
===================================================== ======= ======= ======= =======
sign-off's worst 100                                  -0.127  -0.193  -0.875  +0.572
  of them the multiplier's 92                         -0.136  -0.193  -0.875  +0.572
placed worst 100                                      +0.167  +0.186  -0.533  +0.794
===================================================== ======= ======= ======= =======

The scripts and the per-endpoint table are in ``runs/r33_gap/`` (``run.sh`` reads r33's build folder). The
clock step was not split into skew and the derate of the clock branches, and only ``func`` setup at the
slow corner was compared.
