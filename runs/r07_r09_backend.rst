r07 to r09: scan chains, clock trees and routing
================================================

The stages after placement were first tried on the databases of r03b (r07), then run on the RTL of
commit 84a6f99 with the select copies left to the placer (r08) and fixed in their groups' middle slices
(r09, commit 4012004 and flow of commit 5c379c7). Slack is worst setup, setup TNS and worst hold over the
slow and fast corners; placement and ``stitch`` have ideal clocks, later stages the built tree and
estimated wires.

r07: first pass of the stages
-----------------------------

================================ ============================ ============================
stage                            ASAP7 (ps)                   IHP (ns)
================================ ============================ ============================
stitch                           +87.0 / 0 / -0.9             -0.352 / -2.96 / +0.069
tree built, before repair        +56.3 / 0 / -32.7            -1.425 / -31.3 / -0.044
tree, after repair               +48.2 / 0 / -2.9             -0.724 / -14.5 / +0.031
global route, after repair       +22.5 / 0 / +5.0             -0.327 / -9.09 / +0.051
detailed route                   stopped in iteration 2       stopped in iteration 2
================================ ============================ ============================

Every scan flip-flop (4,532 on each kit) is on a chain: 633 or 634 on each of chains 0 to 6 and 95 on
chain 7. The ASAP7 tree has 480 ``BUFx12f`` buffers and took 1,213 hold buffers; the IHP tree, in
clusters of 8 for the fanout limit, has 1,341. A first IHP tree with 50 um clusters put 53 buffers on each
register-file gate net, legalization then moved cells by 416,533 um in total, and worst slack fell to
-3.65 ns; clusters of 250 um and 200 um between buffers replaced it. IHP global routing overflowed in the
register-file band with Metal3 at 0.5 and routed without overflow at 0.4; antenna repair took the
violations from 15 to 0.

Detailed routing was the bottleneck. ASAP7 took 45 and 50 minutes for its first two iterations (14,422
then 2,172 violations, mostly M2 end-of-line); global routing had put almost no wire on M5 and M7. IHP
took about 20 minutes an iteration (25,419 then 9,987 violations, 13,926 of the first Metal2 spacing),
because the platform's Metal2 tracks (0.42 um) miss the cells' 0.48 um grid. Both runs were stopped in
their third iteration.

r08 and r09: the select copies
------------------------------

In r08 the IHP tree stage read -0.614 ns. The worst path left the copy of group 0 through 0.9 ns of
buffers: the placer had put the copy between its loads and the dispatch logic in the control column.

.. code-block:: text

   Startpoint: u_operand.g_select[0].a_e1_copy_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[60]$_DFFE_PP_
                             1.638    1.638   clock network delay (propagated)
      5    0.047    0.068    0.724    2.956 v place26937/X (sg13g2_buf_16)
                                      7.564   data arrival time
                                     -0.614   slack (VIOLATED)

r09 fixes each group's ten copies in the execute band at the middle slice of the group, like the other
datapath registers.

=========================== ================== ================== ======================= =======================
stage                       ASAP7 r08 (ps)     ASAP7 r09 (ps)     IHP r08 (ns)            IHP r09 (ns)
=========================== ================== ================== ======================= =======================
stitch                      +67.8 / 0 / -0.9   +55.8 / 0 / -0.9   -0.211 / -1.00 / +0.069 -0.161 / -1.90 / +0.069
tree, after repair          +26.0 / 0 / -6.7   +32.3 / 0 / +0.4   -0.614 / -11.5 / +0.030 -0.004 / -0.006 / +0.034
=========================== ================== ================== ======================= =======================

Global routing of r09 had no overflow on either kit. ASAP7 met setup by 0.9 ps and hold by 4.7 ps at both
corners; IHP missed setup by 0.104 ns (TNS -1.54 ns) and met hold by 0.033 ns. The ASAP7 router left M2
at 51% of its resources and M5 and M7 at 4.5% and 0.1%; IHP's Metal3 was fullest at 62%.

The r09 placement holds 2,692 datapath registers in their slices and bands (``make flow-check``). The IHP
clock reaches the flip-flops about 1.65 ns after the pin and the clock gates about 0.63 ns after it.

r11: IHP tracks on the cells' grid
----------------------------------

The detailed router of r09 converged slowly on IHP: 23,991 violations after its first iteration, then
9,528 and 9,179, about 23 minutes an iteration on four threads, most of them Metal2 spacing. The
platform's Metal2 and Metal4 tracks are 0.42 um apart across, against cell sites of 0.48 um. r11 repeats
IHP from synthesis with ``flow/ihp/tracks.tcl``, which puts the tracks of Metal1 to Metal5 at 0.48 um
across and 0.42 um up, everything else as r09:

================================ ================= =================
figure                           r09               r11
================================ ================= =================
slack after the tree             -0.004 ns         -0.135 ns
slack after global route         -0.104 ns         -0.124 ns
global route overflow            0                 0
violations after iteration 0     23,991            13,586
violations after iteration 1     9,528             3,699
time of iteration 0              24.2 min          20.6 min
================================ ================= =================

The IHP detailed routing of r09 was stopped in its third iteration (9,179 violations), and r11's
continues. ASAP7's detailed routing of r09 went from 14,091 to 2,039 and 1,499 violations in its first
three iterations, at 28, 44 and about 30 minutes on six threads. The slack moved
because the pins, which snap to the tracks, moved.
