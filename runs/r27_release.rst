r27: make signoff of one commit, hand-off and release
=====================================================

r27 is ``make signoff`` on a clean checkout of commit cf575c8, with its build folder empty under
``/var/cache``: both kits from synthesis at 8 threads (ASAP7) and 7 threads (IHP), sign-off of each level
with ``--record``, and the own checks. No stage was started by hand. It ran from 00:48:59 to 05:07 UTC,
4 hours 18 minutes. The log holds no error line (``runs/r27/make_signoff.txt``); make's exit status was
not recorded. The commit contains every fix of r24 and r25: the fanout split, the reading of a
fanout line with a blank slack, and ``.DELETE_ON_ERROR``.

After ``make signoff``, in the same checkout:

- ``make handoff-<kit> HANDOFF_RUN=r27`` and ``make handoff-check-<kit>`` on both kits;
- ``signoff run signoff/exu_<level>.toml --release``, each level with its own ``--out``.

Layouts
-------

Both kits repeated the earlier runs exactly. The thread counts and inputs were the same, and the flow
repeats exactly at a fixed thread count:

- ASAP7's synthesis netlist and every database up to the final one are r24's, byte for byte. The final
  database is r22's and r24's (sha1 48584e2c).
- IHP's databases up to routing are r24's, byte for byte (routed database sha1 c0d1a3fd).
- The ECO stage then read -3.562 ns and hold -0.042 ns on its own extraction. It repaired to
  -2.491 ns and +0.032 ns and kept the change.
- IHP's final database is r25's (sha1 0e36c57e). r25 had made it stage by stage by hand; r27 made it
  inside ``make``.

The pictures of these layouts are ``runs/r22/exu_asap7_final.png`` and ``runs/r24/exu_ihp_r25_final.png``.

Sign-off
--------

=========================== ============================= =============================
figure (sign-off, r27)      ``exu_asap7``                 ``exu_ihp``
=========================== ============================= =============================
``--record``                ``SIGNOFF PASS``, 28 passed   ``SIGNOFF OPEN``, 28 passed,
                                                          ``slack`` open
``--release``               ``SIGNOFF PASS``, 29 passed   see below
setup                       +1.0 ps at SS                 -2.499 ns at slow, maximum
                                                          RC, 527 of 9,230 endpoints,
                                                          TNS -285.3 ns
hold                        +5.5 ps at FF                 +4.1 ps at fast
cells, cell area            42,228, 5,688.4 um2           59,078, 856,137 um2
power                       8.00 mW                       40.2 mW
=========================== ============================= =============================

Sign-off wrote the same figures to ``runs/signoff.csv`` as r24 (ASAP7) and r25 (IHP), so the file is
unchanged. IHP's timing report at the slow corner is r25's, line for line. Excerpts:

- ``runs/r27/signoff_exu_asap7.txt`` and ``runs/r27/signoff_exu_ihp.txt``;
- ``runs/r27/release_exu_asap7.txt`` and ``runs/r27/release_exu_ihp.txt``.

IHP's worst path, read from the report:

- It starts at ``u_mdu.done_negate_q``, whose flip-flop output reaches the 64 bits of the quotient's
  sign correction through five buffers: 1.31 ns, from 2.204 to 3.516 ns.
- Thirteen cells of that 64-bit increment and the product select follow, two of them repair buffers,
  5.91 ns in all.
- Five of them are cells of strength 1 or 2 with output slews of 0.61 to 0.83 ns: ``xor2_1`` (0.83),
  ``nand3_1`` (0.82), ``nor4_2`` (0.76), ``o21ai_1`` (0.72) and ``nor2_2`` (0.61).
- The path ends at ``u_mdu.product[56]``.

The control is broadcast from one flip-flop over the block's length. The E1 loop's controls had the
same fault before they were copied per group (review table, R21). A copy of ``done_negate_q``,
``done_negate_r`` and the divide select for each 16-bit group is an RTL change that has not been made.
Run r29 tried it at placement only (``closure_setup.rst``).

Own checks
----------

``make signoff-own``, inside ``make signoff``:

- The four-state reset run passes: ``XCHECK PASS``, 460 core edges, 0 unknown.
- The shift simulation passes on both kits: eight chains of 98 to 643 flip-flops, 4,593 in all.
- The capture test detects 62 of 62 stuck register-file write enables: in 138 patterns on ASAP7, in 203
  on IHP.
- The floorplan check passes on both routed layouts. Every one of the 2,724 datapath registers is in its
  band and slice.

=============================== ======================= =======================
floorplan check (routed)        ASAP7                   IHP
=============================== ======================= =======================
utilization at the floorplan    57.96%                  59.23%
utilization now                 62.8%                   75.9%
growth since the floorplan      445.6 um2 (8.4%)        188,082.5 um2 (28.2%)
by cause                        hold 275.8, repair      repair 146,075.5, tree
                                190.4, tree 151.8, tap  32,466.9, sizing 5,784.3,
                                50.7, ports 29.5,       ports 2,944.8, hold
                                sizing -252.5 um2       702.2, antenna 108.9 um2
=============================== ======================= =======================

Hand-off
--------

``make handoff-asap7 HANDOFF_RUN=r27`` and ``make handoff-ihp HANDOFF_RUN=r27`` wrote both hand-offs.
Each manifest records commit cf575c8 with a clean working tree, run r27, and the final database's sha1.
``make handoff-check-<kit>`` gave ``HANDOFF CHECK PASS`` on both kits. Each check file is the same, line
for line, as that of the earlier hand-off of the same database: r24's for ASAP7 and r25's for IHP
(``handoff_r24.rst``, whose table holds the figures).

The first ``make handoff-check-asap7`` was run without ``HANDOFF_RUN`` and stopped with "name the run
that made the layout". The hand-off's stamp includes the run's name, so make took the check's empty name
as a changed input and started to build the hand-off again. Run again with ``HANDOFF_RUN=r27``, it wrote
the same views again and passed. The check must therefore be given the run's name that the hand-off was
built with. This is listed in the README as open.

Release
-------

``signoff run --release`` on ``exu_asap7`` gives ``SIGNOFF PASS``, 29 checks passed
(``runs/r27/release_exu_asap7.txt``).

On ``exu_ihp`` it gives ``SIGNOFF FAIL``: 29 checks passed, and ``slack`` failed on the open setup item,
because the release bars admit no open item (``runs/r27/release_exu_ihp.txt``). The pending row's text
names r25's sign-off, whose figures r27 repeats exactly.

Stage times
-----------

=============================== ======================= =======================
stage (r27, wall clock, UTC)    ASAP7, 8 threads        IHP, 7 threads
=============================== ======================= =======================
synthesis to global routing     00:49 to 01:18          00:49 to 01:53
detailed routing                01:18 to 03:29          01:53 to 02:55
ECO, final, views               03:29 to about 03:38    02:55 to about 04:17
sign-off, ``-j 4`` and ``-j 8`` to 04:08                to 05:00
own checks (one run, both)      05:00 to 05:07          05:00 to 05:07
=============================== ======================= =======================
