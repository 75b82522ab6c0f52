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
outlines derived at 58% and 60% of the step's cell area at the floorplan, 4:1.

============================== ================ ================ ================
figure                         r33c (release    r40 (2ca4fca,    r41 (registers
                               1.1, f1d6291)    registers free)  in slices)
============================== ================ ================ ================
IHP die                        2,162.160 x      2,056.320 x      
                               540.540 um       514.080 um
IHP cell area at floorplan     674,737 um2      609,491 um2
IHP utilization at floorplan   59.23%           59.85%
IHP placed worst slack         -1.527 ns        -0.193 ns
IHP placed TNS                 -117.0 ns        -0.479 ns
IHP worst path                 multiplier       E1 loop
                               accumulator      (operand select
                                                copy to
                                                ``e1_result_q``)
IHP cells after placement      56,908           47,866
ASAP7 die                      196.560 x        189.000 x
                               49.140 um        47.250 um
ASAP7 cell area at floorplan   5,272.3 um2      4,871.1 um2
ASAP7 utilization at floorplan 57.96%           57.82%
ASAP7 placed worst slack       +22.4 ps         +24.1 ps
ASAP7 cells after placement    39,354           36,310
============================== ================ ================ ================

The bar for routing was an IHP placed worst slack of -0.30 ns or better (5% of the period) and ASAP7 no
worse than r33c's +22.4 ps. r40 met both. Its three failing IHP endpoints are the E1 loop: the
bypass select copy of group 0 through the operand multiplexer and the 64-bit adder into
``e1_result_q[56]``, 5.68 ns of data path. No multiplier path is among the worst, so neither a further
cycle for the final add nor the pass register of R26 was needed. The IHP band of the multiplier was 60.5%
full after placement (90 to 98% in r33).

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
