The multiplier at width 16 (runs r39 to r49)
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

Closure (runs r47 to r49)
-------------------------

r47 is ``make signoff`` on a clean checkout of the frozen commit 0e6de46, uninterrupted (73 minutes).
``exu_asap7`` passed sign-off with setup +28.8 ps at SS and hold +10.4 ps at FF. ``exu_ihp`` was open on
setup alone, -0.807 ns at slow with maximum RC, every other check passing (28). Its worst path ran from
``u_mdu.g_control[0].negate_q_copy_q`` through the 64-bit increment that negated a quotient into
``u_mdu.product[61]``; the next was the E1 loop (``b_e2_copy_q`` to ``u_alu.e1_result_q[57]``, -0.611 ns,
ending on an ``sg13g2_a22oi_1`` at 0.49 ns of output slew). By the flow's own extraction IHP read
-0.869 ns at global routing, -1.436 ns routed and -0.796 ns (TNS -33.5 ns) after the ECO's 58 cells.
r47's build folder was lost with its machine before its endpoint list was read, so its count of
failing endpoints and its TNS at sign-off are not known; its figures here are those of its record and
its logs as read at the time.

Two changes followed (commit ba15044). The divider keeps the quotient less one beside the quotient, set
on the fly as each quotient bit enters, so a negated quotient is the inverse of that register and no
increment follows the division; R23's rule that a negation is never an increment after an add now also
holds for the quotient. The ECO's buffers after weak gates start at 0.35 ns of output slew instead of
0.5 ns, since r47's two worst paths ended on weak gates at 0.43 and 0.49 ns.

r48 is ``make signoff`` on a clean checkout of commit ba15044, uninterrupted, 02:37:59 to 03:56:17 UTC
(``runs/r48/``). ``exu_asap7``: ``SIGNOFF PASS``, setup +13.1 ps, hold +7.9 ps. ``exu_ihp``:
``SIGNOFF OPEN`` on setup alone, -0.417 ns on 67 of 9,444 endpoints, TNS -6.07 ns, hold +0.043 ns, 28
checks passed. By the flow's own extraction IHP read -0.932 ns (TNS -111.4 ns) at global routing, the
worst a register-file residue bit; -0.937 ns (TNS -28.2 ns) routed; and -0.409 ns (TNS -5.6 ns) after the
ECO, which added 78 buffers after weak gates and 2 hold buffers and resized 55 cells, and was kept. The
own checks passed: ``XCHECK PASS``, ``SCAN PASS`` (8 chains, 98 to 658 flip-flops, 4,700 in all),
``CAPTURE PASS`` and the final floorplan check on both kits, with 3,461 of 3,461 datapath registers in
their band and slice after routing (register file 2,108, MDU 769, execute 392, LSU 192).

The 67 endpoints that miss (``runs/r48/ihp_setup_misses.txt``) fall in four groups, each a path across
the 64 slices of the 2.06 mm die:

============================================ ========== ======= ===========================================
group                                        endpoints  worst   path
============================================ ========== ======= ===========================================
E1 loop                                      18         -0.417  group-0 bypass select copy, bypass and-or,
                                                                the ALU's 64-bit adder to result bits 33 to
                                                                63 (and the checker's E2 group residues)
register-file residue write                  38         -0.158  the checker's group residues of the E1
                                                                result, the residue select and the write to
                                                                bits 64 to 66 of 32 entries
dividend negation at the preparation         4          -0.337  group-0 negation copy through the 64-bit
                                                                increment into ``operand_a[63]``
MDU final add and others                     7          -0.128  the final add's carry into ``product[125]``
                                                                and ``product[127]``; the divisor's group
                                                                residue into ``term_b``; one operand bit
============================================ ========== ======= ===========================================

The worst path (``runs/r48/ihp_worst_path.txt``) has 5.77 ns from the launching clock pin to the
endpoint: 0.72 ns of clock-to-output and two buffers on the select copy's fanout, 0.43 ns of bypass
multiplexer and its buffer, and 4.6 ns through the adder and the result multiplexer, of which 1.4 ns is
in seven buffers on the prefix tree's long wires. The clock tree's ten levels of ``sg13g2_buf_8`` (the
kit's fanout limit of 8) cost a further 0.14 ns: the 5% derates act on 1.3 to 1.5 ns of insertion on each
side, and the common part gives back only 0.04 ns.

r49 ran IHP's ECO stage twice more on copies of r48's build, in working copies of ba15044 (two runs of
seven threads side by side): r49a with buffers after weak gates from 0.25 ns of output slew, r49b the same
with a second round of buffering and sizing after the first.
By the stage's own extraction, against r48's -0.409 ns (TNS -5.6 ns) after its ECO:

====== ============================================ ======= ======= ================= =================
run    ECO                                          buffers cells   setup, repair's   setup, routed
                                                                    estimate          again
====== ============================================ ======= ======= ================= =================
r48    weak gates from 0.35 ns                      78      80      -0.309 ns         -0.409 ns, TNS
                                                                                      -5.6 ns
r49a   weak gates from 0.25 ns                      154     156     -0.313 ns         -0.624 ns, TNS
                                                                                      -10.5 ns
r49b   weak gates from 0.25 ns, then a second       159     161     -0.301 ns (second -0.777 ns, TNS
       round of buffers and sizing                                  round)            -10.9 ns
====== ============================================ ======= ======= ================= =================

Both start the repair from -0.395 ns on their own estimate, no better than r48's -0.382 ns, and both
lose more in routing: the routed result falls 0.31 and 0.48 ns short of the repair's estimate, against
0.10 ns in r48. Both changes were dropped, and the flow keeps 0.35 ns.

What stands is r48's: ``exu_ihp`` is not signed off, and its setup item is in ``signoff/pending``. The
multiplier pass, the r33 failure, meets on every endpoint. Each of the remaining groups crosses the die
in one cycle of 6 ns, three of them as 64-bit carries and the fourth as the residue written to all 32
entries: the die's length follows from the specification's utilization and aspect ratio, and the E1 loop's
single cycle from the ALU's throughput and the status edge. A change of that plan, such as a two-cycle ALU
add with the bypass rule and status edge that follow, was not made. Smaller steps inside the plan were
not tried either: one copy of the bypass selects for every 8 bits (the select's fanout costs 0.72 ns on
the worst path), zero flags for each 16-bit group of the dividend registered with the operand (so that
the negation's carry is a 4-input AND), and the checker's residue of the E1 result registered one stage
earlier. None of them alone would close the E1 loop's 0.417 ns.
