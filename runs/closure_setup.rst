Setup on IHP: the E1 loop
=========================

Sign-off of run r15 read -0.749 ns at the slow corner with maximum RC on 186 endpoints, the worst from
``u_operand.g_select[0].a_e2_copy_q`` to ``u_alu.e1_result_q[60]``. Every control that the ALU read across
the 64 bits (the adder's inversion, the sum, word-sum, logic, pass and rotate selects) came from one
flip-flop, and after the tree stage the distribution of ``u_alu.invert_q`` alone took 1.07 ns of buffers.
Each step below was judged at placement on IHP (the repair stage's database, estimated wires at maximum RC,
ideal clocks), with ASAP7 placed alongside where the RTL changed.

Per-group controls (kept)
-------------------------

Each of those controls now has one registered copy for every 16-bit group, kept apart through synthesis
and fixed in the execute band at the group's middle slice, as the bypass selects are (review table, R21).
Run r19 placed both kits with that RTL on the new outline (``closure_outline.rst``).

The E1 loop's worst slack at placement moved from -0.918 ns (r15) to -0.642 ns, although the core had
shrunk by 13%. The worst path then ran from a bypass-select copy through the adder's prefix tree, and one
stage alone took 1.02 ns, a ``sg13g2_o21ai_1`` driving 81 fF to a buffer 373 um away::

   1  0.081  1.227  1.022  4.675 ^ _090560_/Y (sg13g2_o21ai_1)         at x 677.8 um
   2  0.091  0.126  0.492  5.167 ^ place19806/X (sg13g2_buf_8)         at x 1050.7 um
   2  0.015  0.115  0.319  5.486 ^ _090577_/X (sg13g2_a21o_1)          at x 1465.4 um

That is a carry of the prefix tree's top level, which spans 32 slices (890 um). The kit has no stronger
``o21ai``, and repair placed its buffer midway instead of at the driver.

Failed attempts
---------------

- Shorter wires. With repair's maximum wire length at 300 um instead of 600, repair inserted 2,063
  buffers in 1,222 nets (469 in 408 before), and the first timing repair ended at -0.762 ns against
  -0.769 ns. After the removal of buffer chains the next pass started at -1.682 ns, and the run was
  stopped. The setting stays at 600 um.
- A conditional-sum adder. The 64-bit prefix tree was replaced by 16-bit groups that form their sums for
  both carries in, with a lookahead over the four groups, so that only the group signals cross another
  group's slices. At placement the E1 loop read -0.594 ns against -0.642, but the block read -1.138 ns
  against -0.732 (the multiplier's accumulator paths), and ASAP7 fell from +58.4 to +16.1 ps. The adder
  stays a Kogge-Stone tree. Every wire of a 64-bit carry from bit 0 to bit 63 crosses the same 1.7 mm
  whatever the tree, and the gain on the loop was smaller than the spread between placements.
- More repair passes. With ``-max_passes 100`` in place of 20 on the placed database of r20, the first
  timing repair stopped at -1.564 ns after adding 0.5% of area, against -1.587 ns with 20. The limit was
  not what stopped it, and the setting stays at 20.

Figures
-------

============================== ======================= ======================= =======================
figure (IHP, slow, max RC)     r15                     r19                     r20
============================== ======================= ======================= =======================
RTL                            84a6f99                 per-group controls      with the injection
                                                                               points (006ff26)
utilization at the floorplan   52.1%                   59.51%                  58.83%
after placement and repair     -0.926 ns               -0.732 ns               -1.664 ns
  E1 loop (e1_result_q)        -0.918 ns               -0.642 ns               -0.900 ns
  multiplier accumulator       not the worst           -0.732 ns               -1.672 ns
after the tree                 -0.844 ns               not run                 -1.797 ns
after global-route repair      -0.540 ns               not run                 -1.381 ns
sign-off                       -0.749 ns               not run                 not run
============================== ======================= ======================= =======================

r19 and r20 differ in the injection points of the multiply/divide checks (a few gates in the unit and the
checker) and in the synthesis that follows from them, yet their placed slack differs by 0.9 ns, mostly on
the multiplier's accumulator. In r20 the first timing repair stopped after 1,800 iterations at -1.587 ns,
having added 1.0% of area, where r19's ran 2,700 iterations to -0.769 ns. At 59% of the smaller core,
timing-driven placement added 15% of area in its own buffers, and the long-wire stages of weak cells that
remain (0.6 to 1.0 ns each) are where the slack goes in both runs.

Global routing after repair (r21)
---------------------------------

Run r21, a clean checkout of commit c5ae2e2, placed IHP at 59.23% at the floorplan and read -1.666 ns
after the tree's stitch stage, the worst path from ``u_mdu.operand_a[63]`` through six ``sg13g2_buf_16``
(1.2 ns of buffered wire) into the multiplier's ``accumulator_carry[35]``. Global routing read -1.466 ns,
and timing repair on the global routes ended at -1.321 ns in its own view; but the stage's report after
the changed nets had been routed again read -2.765 ns::

     2    0.215    2.756    2.160    5.004 ^ _096647_/X (sg13g2_xor2_1)
     ...
                                    -2.765   slack (VIOLATED)

The xor's net joins three cells within 113 um, yet its global route ran from y = 511 um down to y = 58 um
and back. The repaired nets had been routed incrementally, into the capacity that the other nets had
left, and near the north edge there was none: 61 nets ran more than 100 um beyond their pins' box, 17 of
them more than 300 um. On a copy of the stage's database, routing every net again gave -1.897 ns (TNS
-306.5 against -363.0 ns) and hold -0.100 ns against -0.023.

IHP's global-routing stage now routes every net again after timing repair and then repairs hold with
incremental routes for the short hold-buffer nets (``flow/ihp/global_route.tcl``); ASAP7, whose repair
at global routing went from -14.7 to +5.9 ps, keeps the incremental routes. r21 was stopped in detailed
routing, and run r22 continued from its tree-stage databases.

The multiplier's internal registers are not fixed in their band. Of the MDU's 1,554 flip-flops, a tenth
lie above y = 499 um, in the register-file and LSU bands, and above y = 400 um lie 181 ``product``, 128
``low``, 110 pending sum and carry and 74 ``result_data`` bits, which timing-driven placement pulled toward
the write-back (r21, global routing).

Run-to-run spread and a second repair (r24, r24a)
-------------------------------------------------

Run r24 built IHP from the same RTL and settings as r22 with one change at global routing, the fanout
split (``closure_fanout.rst``), which added one buffer after setup repair. Every stage up to the first
global routing read the same as r22 (-1.466 ns), and timing repair ended at the same -1.321 ns in its
own view. After every net had been routed again and hold repaired, the stage read -2.310 ns and hold
-0.028 ns, against r22's -1.711 and +0.031, and the routed layout read -3.562 ns on its own extraction,
against r22's -2.407. The full reroute after repair thus moves IHP's setup by about 0.6 ns between two
runs that differ by one buffer, and the loss from global to detailed routing (0.7 and 1.25 ns) is of the
same size.

Run r24a repeated r24's global-routing stage from its tree database at four threads, with a second
setup repair on the wires of the full reroute before hold repair. It read -1.711 ns after the reroute,
-1.639 ns after the second repair, and -1.793 ns once hold had been repaired and the changed nets routed
again incrementally. The gain of 0.07 ns was lost in the incremental routing, so the second repair was
not taken into the flow.

=============================== ============ ============ ============
global routing, IHP (ns)        r22          r24          r24a
=============================== ============ ============ ============
first, before repair            -1.466       -1.466       -1.466
repair, own view                -1.321       -1.321       -1.321
after the full reroute          not read     not read     -1.711
second setup repair             none         none         -1.639
end of stage (setup, hold)      -1.711,      -2.310,      -1.793,
                                +0.031       -0.028       +0.030
routed, own extraction          -2.407       -3.562       not run
=============================== ============ ============ ============

The worst path of the signed layout (r25, r27)
----------------------------------------------

Run r27 repeated r24's IHP stages and r25's ECO byte for byte, so sign-off's worst path at the slow
corner with maximum RC is the same in both (``r27_release.rst``). It runs from
``u_mdu.done_negate_q`` to ``u_mdu.product[56]``:

================================================ ============ ====================================
part of the path                                 delay (ns)   cells
================================================ ============ ====================================
clock to ``done_negate_q``                       0.553        ``sdfrbpq_1``
control's buffer tree over the block's length    1.313        five buffers (16, 16, 16, 4, 8)
quotient-sign increment and product select       5.910        thirteen cells: ``xor2_1`` 0.765,
                                                              ``nor2_2`` 0.639, ``nand3_1`` 0.948,
                                                              ``nor4_2`` 0.867, ``o21ai_1`` 0.629
                                                              and eight more, slews up to 0.83 ns
================================================ ============ ====================================

Arrival is 9.426 ns against 6.927 ns required, a slack of -2.499 ns. The control flip-flop drives all 64
bits of the increment ``low ^ done_negate_q`` plus ``done_negate_q``, and the carry chain of that
increment crosses the block's length. It is the same fault that R21 fixed for the E1 loop, where one
flip-flop broadcast each control over 2 mm.

The next step would copy ``done_negate_q``, ``done_negate_r`` and the divide select once for each 16-bit
group, fixed in the multiplier band at the group's middle slice. That is an RTL change after the freeze,
and it needs its own entry in the review table. It has not been made in the RTL. Run r29, below, tried it
at placement only. Even if it removed the
whole buffer tree, 1.3 ns, the path would still miss by about 1.2 ns. The increment's carry across the
block's length stays, and so do the weak cells, which setup repair and the ECO left at
strength 1 or 2.

Per-group copies of the final add's controls, at placement (r29)
-----------------------------------------------------------------

Run r29 tried the step above at placement only. It used a working copy of commit 2527842 with
``runs/r29/mdu_group_controls.diff`` applied; that change is not in the RTL. The change:

- one copy each of ``done_negate_q``, ``done_negate_r`` and the divide select for every 16-bit group,
  kept apart through synthesis;
- the 12 copies fixed in the multiplier band at each group's middle slice.

The unit benches and the 11 runs of the top-level bench passed on the changed RTL (``make test``). IHP
was then built from synthesis through placement and repair (``make ihp-timing``, 8 threads). The
baseline is CI run r28 at commit cf575c8, whose placement equals r27's. The probes
``runs/r29/probe_groups.tcl`` and ``runs/r29/probe_product.tcl`` read both repaired databases at the
slow corner with estimated wires and ideal clocks.

=============================== ========================== ==========================
placed, IHP (ns)                r28 (cf575c8)              r29 (copies)
=============================== ========================== ==========================
worst slack, TNS                -1.527, -117.0             -1.072, -74.2
worst path                      ``op_a_signed`` to         ``accumulator_sum`` to
                                ``accumulator_carry``      ``product[126]``
cells, cell area                56,908, 801,606 um2        56,237, 783,211 um2
``product`` (negative D pins)   -0.865 (18)                -1.072 (8)
``accumulator_sum``             -1.094 (49)                -0.760 (39)
``accumulator_carry``           -1.527 (47)                -1.072 (37)
``pending`` sum and carry       -0.746 (40)                -0.362 (6)
``u_alu.e1_result_q``           -1.046 (24)                -1.026 (35)
``product[56]``                 +0.224                     +0.348
=============================== ========================== ==========================

Placement does not judge this change. The path that limits the routed layout, ``done_negate_q`` to
``product[56]``, meets by +0.224 ns at placement in r28. After routing it reads -2.499 ns, so the
estimate misses it by 2.7 ns. The worst product bits at placement are in the high half, after the
final add, in both runs.

The other figures moved by up to 0.45 ns, mostly on paths that the change does not touch:
``op_a_signed`` into the multiplier's rows, and the E1 loop. One change anywhere moves the whole
placement, and the full reroute moved setup by about 0.6 ns between runs (r22, r24), so these moves
are not the change's gain.

Two things follow:

- The change needs a routed run to be judged, from global routing with the extracted view.
- The larger finding is the 2.7 ns gap between the placed estimate and the routed delay on the
  quotient-sign path. Its cells are of strength 1 and 2, with long wires between them. The next
  attempt should start from that gap: the estimate's wire model for long nets, or repair on the global
  route's parasitics with larger cells on this path.

r29 did not go further than placement in this session. The RTL is unchanged.

Where the quotient-sign path loses its slack, and the placement optimiser (r30)
-------------------------------------------------------------------------------

Run r30 started from the gap that r29 left. It read r27's IHP databases of every stage (they equal
r25's) with the probes in ``runs/r30/`` (``runs/r30/README.rst`` gives their use), and then ran three
variants of the tree, global-route and ECO stages from r27's databases in working copies of commit
89a9680, seven threads each, stage by stage outside ``make``.

**The path, stage by stage.** ``runs/r30/stage.tcl`` timed ``done_negate_q`` to ``product[56]`` on
each stage's database with wires estimated from placement; ``runs/r30/gap.tcl`` timed the routed
layout both ways.

=============================== ============================================
r27, IHP, slow                  slack to ``product[56]`` (ns)
=============================== ============================================
after repair (ideal clock)      +0.224
after the tree                  -0.077
after global routing            -0.954
after the ECO                   -1.679
routed, extracted (sign-off)    -2.491 (-2.499)
=============================== ============================================

Two causes account for the loss.

*Legalisation moved the path's cells.* ``runs/r30/moves.tcl`` compared cell positions between
stages. The resized cells of the path moved 68 to 200 um in the legalisations after repair: an
inverter 196 um in the ECO, another cell 116 um at global routing. ``runs/r30/density.tcl`` gave the
cause: in bins of 54 x 45.36 um, the multiplier band was at 75 to 87% after placement repair and at 90
to 98% after global routing, so cells that repair made larger found room only far away. Cells that
moved more than 20 um: 1,394 from repair to the tree, 419 from the tree to global routing, 175 in the
ECO.

*The global route's wire model is low on long nets.* ``runs/r30/wirecap.tcl`` and
``runs/r30/wirecap_gr.tcl`` took every twentieth signal net (2,645 nets) and compared its estimated
capacitance with the routed layout's extraction (``runs/r30/spef_sample.py``). Placement estimates
were low by a factor of 1.12 overall and 1.18 on nets over 300 um. Global-route estimates were low
by 1.22 on nets of 100 to 300 um and by 1.68 on nets over 300 um, and high on short nets (0.43).
``runs/r30/layers.tcl`` and ``runs/r30/fit_layers.py`` fitted each net's extracted capacitance on its
routed length per layer, by least squares:

=============== ========================== ======================================
layer           fitted (fF/um)             flow's layer value x 1.11 (fF/um)
=============== ========================== ======================================
Metal2          0.124                      0.188
Metal3          0.194                      0.203
Metal4          0.176                      0.185
Metal5          0.224                      0.095
=============== ========================== ======================================

Nets over 300 um run 66% of their length on Metal5, where the flow's value is 2.35 times too low:
such a net read 59.6 fF from the global route and 100.4 fF extracted. Repair at global routing
therefore undersized the drivers of the long nets.

**Probes on r27's databases** (estimated wires, slow corner):

- ``runs/r30/dpo.tcl``: the detailed placement optimiser (``improve_placement``), which the stock
  flow runs and this flow had not, on the global-route database took setup from -1.873 to -1.405 ns
  (TNS -263 to -204 ns); on the ECO's database from -1.829 to -1.575 ns; on the tree's database it
  read -1.688 to -1.820 ns, TNS better.
- ``runs/r30/eco_place.tcl``: the ECO with every resized cell that legalisation moved more than 10 um
  sent back to its type and place, and repair again around it, three rounds: -1.813 ns against
  -1.829 ns without. Dropped.

**Variants, from r27's databases.** A: the optimiser after the legalisation ahead of the full reroute
at global routing. B: A, and the optimiser after the tree's legalisation. C: B, and Metal5's
capacitance set to the fit (2.015e-4 pF/um nominal, times the corner factor) at global routing.

=============================== ============== ============== ============== ==============
IHP, slow, setup (ns): WNS,     r27            r30 A          r30 B          r30 C
TNS; hold at the end
=============================== ============== ============== ============== ==============
tree, before repair             -2.483, -237.0 as r27         -2.407, -201.6 as B
tree, after repair              -1.688, -346.3 as r27         -1.413, -274.1 as B
global route, first             -1.466, -408.0 as r27         -1.348, -357.7 -1.961, -764.6
global route, end               -2.310, -329.8 -1.483, -324.5 -1.203, -203.1 -2.246, -517.7
hold at the end                 -0.028         +0.048         +0.040         not read
routed, own extraction          -3.562, -412.8 not run        -1.836, -197.9 -1.991, -246.5
hold, routed                    not read       not run        +0.039         +0.036
=============================== ============== ============== ============== ==============

A was stopped during detailed routing to free its cores for B and C. B is the best routed layout
so far: 1.73 ns better than r27's routed layout, and 0.66 ns better than r27's signed -2.499 ns
after its ECO, before any ECO of its own. C's Metal5 value made the global route read setup worse
(the estimate came closer to the extraction) and repair worked harder, but the routed result was
0.15 ns worse than B's, which is inside the 0.6 ns that the full reroute moves setup from run to run.
C's Metal5 value was not taken into the flow; its fit stays recorded above.

**The ECO on B.** The first ECO stopped in legalisation: eight upsized buffers found no site among
their locked neighbours (DPL-0035, then DPL-0036), in the band that the optimiser had packed. The ECO
now sends such a cell back to its old type and place and legalises again, up to three times. The
second ECO ran and reported 0 cells added, 2,587 nets touched and 0 wires removed; that count of
removed wires is unexplained, and the logs were lost with the machine. Its result read -1.843 ns
against -1.836 ns before, so the ECO kept the routed layout unchanged. B's final stage and sign-off
had not ended when the machine was replaced, so r30 has no sign-off figure.

**What went into the flow** (commit c9d3670): the optimiser after the tree's legalisation and after
the legalisation ahead of the full reroute, switched on for IHP only (B), and the ECO's fallback for a
resized cell without a site. The common scripts' switches are off on ASAP7: its tree and global-route
databases from the changed scripts equal r27's byte for byte. Run r31 is ``make signoff`` of a clean
checkout of that commit.

The remaining loss is in the multiplier's final add: the quotient-sign increment's carry crosses the
block's length with strength-1 and strength-2 cells (see above). The per-group copies of r29 and
drivers sized on the extracted Metal5 capacitance are the next attempts.

Run r31: make signoff of commit c9d3670
---------------------------------------

Run r31 is ``make signoff`` on a clean checkout of commit c9d3670 (variant B above in the flow), with
an empty build folder, uninterrupted: both kits from synthesis, sign-off with ``--record``, and the
own checks; 12:08 to 14:02 UTC (``runs/r31/make_signoff.txt``). ASAP7's final database is r22's,
r24's and r27's byte for byte (sha1 48584e2c) and signs off as before. IHP's routed database gives
the flow's own extraction -1.836 ns, as r30's B did: the run repeats exactly. Its ECO repaired by
sizing to -1.681 ns in its own view; eight upsized buffers found no site and were kept at their
old type (the new fallback), and after rerouting the change read -1.843 ns and was dropped, so the
routed layout went on unchanged. The ECO printed 0 wires removed for 2,587 touched nets in this run
(in r32, below, it removed 2,370 of 2,522); why is not known, and detailed routing ended with 0
violations either way.

=============================== ============================= =============================
sign-off, r31                   ``exu_asap7``                 ``exu_ihp``
=============================== ============================= =============================
``--record``                    ``SIGNOFF PASS``, 28 passed   ``SIGNOFF OPEN``, 28 passed,
                                                              ``slack`` open
setup                           +1.0 ps at SS                 -1.857 ns, 421 of 9,230
                                                              endpoints, TNS -202.2 ns
hold                            +5.5 ps at FF                 +44.5 ps at fast
cell area                       5,688.4 um2                   846,884 um2
=============================== ============================= =============================

IHP's worst path now runs from ``u_mdu.op_a_signed`` to ``u_mdu.accumulator_sum[43]``. Three
gates on it come in one strength only in the kit (``a22oi_1``, ``xnor2_1``, ``o21ai_1``) and drive
59 to 72 fF each, with output slews of 0.86 to 0.97 ns: 2.25 ns of the path. The ECO's repair
sizes and swaps pins only, and buffering inside ``repair_timing`` had crashed or stopped on
routed layouts before (see the ECO's comments), so nothing in the flow could mend these stages.
The picture is ``runs/r31/exu_ihp_final.png``; sign-off excerpts are ``runs/r31/signoff_exu_*.txt``.

Run r32: buffers after weak gates in the ECO
--------------------------------------------

The ECO now lists every output pin on the worst path to each violating endpoint whose slew on the
extracted wires exceeds a limit (0.5 ns on IHP; off on ASAP7), leaves out buffers and inverters,
and puts a ``sg13g2_buf_8`` at each such gate's own place, driving the gate's former loads
(``insert_buffer``), ahead of the sizing repair. A probe on r31's routed layout
(estimated for the new short nets, extracted for the rest) found 150 such gates and read setup
-1.836 to -0.972 ns. Run r32 was ``make signoff-ihp`` in a working copy with that change, on a copy
of r31's build (stamps named from the checkout's root, commit ca62f89), so only the ECO, final,
views and sign-off ran:

=============================== ============================= =============================
IHP, slow                       r31                           r32
=============================== ============================= =============================
ECO, own extraction             -1.836 ns (change dropped)    -1.256 ns (change kept),
                                                              150 buffers, 0 DRC
sign-off setup                  -1.857 ns, 421 endpoints,     -1.240 ns, 304 endpoints,
                                TNS -202.2 ns                 TNS -103.1 ns
sign-off hold                   +44.5 ps                      +46.2 ps
cell area                       846,884 um2                   854,440 um2
sign-off verdict                OPEN, 28 passed               OPEN, 28 passed
=============================== ============================= =============================

The new worst path runs from ``u_mdu.operand_a[63]`` to ``u_mdu.accumulator_carry[37]``
(``runs/r32/signoff_exu_ihp.txt``, ``runs/r32/eco_log.txt``, ``runs/r32/exu_ihp_final.png``). The
change went into the flow after r32 (commit after ca62f89). r32 is not a clean ``make signoff`` of
one commit: that run of the new commit has not been made.

Run r33: make signoff of commit f1d6291
---------------------------------------

Run r33 is ``make signoff`` on a clean checkout of commit f1d6291 (the ECO's weak-driver buffers in
the flow), with an empty build folder, uninterrupted, on a new machine: 17:39 to 19:20 UTC
(``runs/r33/make_signoff.txt``). IHP's ECO repeats r32's line for line: 150 buffers, the same eight
buffers kept at their old type, the same counts of routing violations down to 0, and -1.836 to
-1.256 ns by the flow's own extraction; sign-off reads r32's figures.

=============================== ============================= =============================
sign-off, r33                   ``exu_asap7``                 ``exu_ihp``
=============================== ============================= =============================
``--record``                    ``SIGNOFF PASS``, 28 passed   ``SIGNOFF OPEN``, 28 passed,
                                                              ``slack`` open
setup                           +1.0 ps at SS                 -1.240 ns, 304 of 9,230
                                                              endpoints, TNS -103.1 ns
hold                            +5.5 ps at FF                 +46.2 ps at fast
worst slew                      within the limit              1.682 ns for 2.507
cell area                       5,688.4 um2                   854,445 um2
power, IR drop                  8.00 mW                       39.5 mW, 0.11%
=============================== ============================= =============================

The own checks pass (``xcheck``, ``scan-sim``, ``scan-capture``, the final floorplan check: IHP at
75.8% of the core after routing, 27.9% of growth since the floorplan, 145,969 um2 of it repair).
ASAP7's routed and final databases read sha1 0402da9b, not r31's 48584e2c, with every sign-off figure
the same. Run r36 built ASAP7 again on this machine from a clean checkout of commit c9d3670 (r31's)
up to detailed routing: its routed database is 48584e2c again. Against r33 its databases are equal up
to the tree; its global-route database differs from r33's in about 540 bytes, yet both write the same
DEF and the same route guides byte for byte, and the routed databases of the two write the same DEF.
The logs of global and detailed routing equal r33's line for line apart from run times. The differing
bytes lie in lists of object numbers that the database stores in another order; why r33 stored them
so (the commits differ only in the ECO, which is off on ASAP7, and in the stamps' names) was not found.
The layouts are the same; the database bytes are not.

IHP's worst path (``runs/r33/signoff_exu_ihp.txt``; the timing report read in the sign-off folder)
runs from ``u_mdu.operand_a[63]`` through a NAND and five ``sg13g2_buf_16`` stages that carry it
across the multiplier band (0.95 ns), an ``o21ai_1`` now followed by an ECO buffer, then 18 cells of
the multiplier's partial-product and accumulation logic (3.3 ns), and into
``u_mdu.accumulator_carry[37]`` through two more ``o21ai_1`` stages, each with its ECO buffer. The
data path takes 6.6 ns from the launching clock pin, clock-to-output included, against the 6 ns
period, and the capture clock arrives 0.21 ns before the launch clock (leaf 289 against leaf 257).

Run r34: a second ECO round
---------------------------

The ECO found the worst path to each violating endpoint once. A second round, on the layout that the
first kept, might find gates behind those that the first buffered. Run r34 tried that in a working copy
of f1d6291 (``runs/r34/eco_rounds.diff``: up to three rounds, each in a session of its own, while setup
is missed and the last round gained 0.05 ns), on a copy of r33's build, so that only the ECO ran
(``runs/r34/eco_round2.txt``):

=============================== ============================= =============================
IHP, slow, own extraction       round 1 (r33's)               round 2
=============================== ============================= =============================
weak-driver buffers             150                           32
repair's own estimate           -0.876 ns                     -1.216 ns
routed, extracted               -1.256 ns, TNS -102.2 ns      -1.269 ns, TNS -93.0 ns
routing violations              0                             0
kept                            yes                           no (setup 0.013 ns worse)
=============================== ============================= =============================

The second round found 32 weak drivers, and its sizing repair expected only 0.04 ns; routed, the worst
path lost 0.013 ns while TNS gained 9 ns, and the ECO dropped the change by its rule (no class may read
worse by more than 0.005 ns). The rounds did not go into the flow: each round costs about 30 minutes of
IHP's run for nothing kept.

In both rounds the routed result fell short of the repair's own estimate (by 0.38 ns in round 1). A
probe (``runs/r34/estimate_gap.tcl``) timed round 1's kept layout on its extracted wires and then on
placement estimates of every net: -1.256 against -1.470 ns. The placement estimate of the changed nets
is therefore not optimistic over the layout as a whole; the loss comes after the repair, in the
legalisation of the resized cells in the full band and the rerouting of 2,522 nets, and was not split
between the two.

Run r35: changed nets estimated from global routes
--------------------------------------------------

To time the ECO's changed nets on routes rather than on placement, run r35 set
``est::set_parasitics_src global_routing`` in the ECO (a working copy of f1d6291, on a copy of r33's
build). The first repair stopped: ``RSZ-0074`` on a net of the global route's fanout split, whose global
routes reached one of its three pins (``runs/r35/eco_log.txt``). The ECO dropped the change by its
rule and the routed layout went on unchanged. This is the error that had stopped rebuffering on r22's
routed layout (see the ECO's comments); the ECO keeps placement estimates.

With r32 to r35, IHP setup has had these attempts at the ECO, besides those at placement, tree and
global route above: sizing alone (r25), buffers after weak gates (r32, kept, in the flow), a second
round (r34) and route-based estimates (r35). The item stays in ``signoff/pending`` at -1.240 ns.

Run r37: buffers after weak gates at global routing
---------------------------------------------------

In r33 the ECO's buffers gained 0.58 ns of setup, but they arrive after routing: legalisation among
locked cells sent some back to their old type, and only the changed nets were routed again. Run r37
puts the same search (``flow/weak.tcl``, now shared by both stages) into IHP's global-route stage as
well, ahead of its setup repair, on the global routes' wires: buffers found there are legalised with
the placement optimiser and routed with every other net. ASAP7 is unchanged (the setting is IHP's).
r37 ran in a working copy of commit eca1758 with that change, on a copy of r33's build, so the stages
from global routing on ran (``runs/r37/flow_log.txt``, ``runs/r37/signoff_exu_ihp.txt``,
``runs/r37/exu_ihp_final.png``). The committed form of the change (the search moved into
``flow/weak.tcl``) gave the same global-route database as r37's, DEF for DEF, and the same log.

=============================== ============================= =============================
IHP, slow                       r33                           r37
=============================== ============================= =============================
buffers at global routing       none                          55
setup repair's own estimate     -1.081 ns                     -0.930 ns
global route, after reroute     -1.203 ns, TNS -203.1 ns      -1.102 ns, TNS -212.0 ns
routed, own extraction          -1.836 ns, TNS -197.9 ns      -1.407 ns, TNS -169.2 ns
ECO buffers, result             150; -1.256 ns, TNS -102.2    129; -1.099 ns, TNS -136.2
sign-off setup                  -1.240 ns, 304 endpoints,     -1.102 ns, 496 endpoints,
                                TNS -103.1 ns                 TNS -136.3 ns
sign-off hold                   +46.2 ps                      +42.1 ps
cell area                       854,445 um2                   855,180 um2
sign-off verdict                OPEN, 28 passed               OPEN, 28 passed
=============================== ============================= =============================

The routed layout before the ECO is better on both counts (worst by 0.43 ns, TNS by 29 ns); after the
ECO the worst path is better by 0.14 ns, but more endpoints miss and TNS is 33 ns worse, since the
ECO's buffers gained less on the total than in r33. The change stays in the flow for its worst slack,
the figure that sign-off judges. The new worst path runs from ``u_mdu.operand_a[63]`` through a chain
of 26 cells, NAND, NOR and AND-OR gates with six buffers (4.7 ns after the bit's buffers), into ``u_mdu.operand_a[55]``. r37 is
not a clean ``make signoff`` of one commit; that run of the commit that holds the change has not been
made.
