r24 and r25: make signoff from a clean checkout
===============================================

r24 is ``make signoff`` on a clean checkout of commit a2972ed, with its build folder empty under
``/var/cache``: both kits from synthesis, at 8 threads for ASAP7 and 7 for IHP, then sign-off of each
level and the own checks. It ran for 3 hours 39 minutes. The commit differs from r22's inputs by the
fanout split after timing repair (``closure_fanout.rst``), the ECO's fanout count without antenna diodes,
and the pending list without the fanout row.

ASAP7 ran through and signed off. Its final database is identical to r22's, byte for byte (sha1
48584e2c in both hand-off manifests): the split found no driver over a limit, since neither ASAP7's
Liberty nor the SDC limits fanout, and every other input was the same at the same thread count.

IHP stopped in the ECO stage. The routed layout read -3.562 ns and hold -0.042 ns on its own extraction,
and the stage's own reading of the timer's fanout report stopped on a line whose slack column was
blank, for a driver with eight loads and one antenna diode (``runs/r24/make_signoff_ihp.txt``)::

   place25382/X                              8      9        (VIOLATED)
   Error: eco.tcl, 59 fanout report: unparsed line: place25382/X      8      9        (VIOLATED)

The stage failed as an unparsed line must. But the ECO stage writes its input through as its output
before it starts, and the own checks' floorplan check, in a later make, took that copy as the finished
ECO stage and ran the final stage on the routed layout. Commit 1652d1b makes a stopped stage delete
its output (``.DELETE_ON_ERROR``), and commit 1ef1d49 reads a fanout line with a blank slack. The IHP
sign-off, shift simulation and capture test of r24 did not run (``no netlist build/flow/ihp/final.v``),
so ``make signoff`` ended with an error.

r25 took r24's routed IHP database through the ECO, final and views stages and sign-off at commit
1652d1b, each stage started by hand with the flow's own command line (7 threads), outside ``make``. It
is not the uninterrupted run that the closure asks for; a full ``make signoff`` of one commit that
contains both fixes has not been run.

Flow figures
------------

Slack is setup (max) and hold (min) over the slow and fast corners in ``func``, from the flow's reports.
IHP's wires are estimated or extracted at the maximum RC for the slow corner.

============================== ======================= =======================
figure                         ASAP7 (r24)             IHP (r24, r25)
============================== ======================= =======================
utilization at the floorplan   57.96% (target 58)      59.23% (target 60)
after placement and repair     +22.4 ps (stitch)       -1.666 ns (stitch)
global route, first            -14.7 ps                -1.466 ns
global route, after repair     +5.9 ps, hold +13.3 ps  -2.310 ns, hold -0.028 ns
routed, own extraction         +1.0 ps, hold +5.5 ps   -3.562 ns, hold -0.042 ns
ECO                            repair off              kept (r25): -2.491 ns,
                                                       hold +0.032 ns
============================== ======================= =======================

The ECO on IHP (r25) repaired two slew, three load and two fanout-with-diode nets with two buffers,
resized 732 cells and swapped pins on 882 by setup repair (-2.184 ns in its own view), added 19 hold
buffers, kept 44 flip-flops at their type, and routed the 2,892 touched nets with 0 violations after
four iterations (127, 14, 8, 0). On its own extraction the changed layout read -2.491 ns and +0.032 ns
of hold, against -3.562 and -0.042 ns before, with no electrical violation, so the change was kept.

Sign-off
--------

=========================== ============================= =============================
figure (sign-off)           ``exu_asap7`` (r24)           ``exu_ihp`` (r25)
=========================== ============================= =============================
run                         ``make signoff``, part        by hand, ``--record``,
                            ``signoff-asap7``,            ``-j 12``
                            ``--record``
verdict                     ``SIGNOFF PASS``              ``SIGNOFF OPEN`` (setup)
setup                       +1.0 ps at SS                 -2.499 ns at slow, maximum
                                                          RC, 527 of 9,230 endpoints,
                                                          TNS -285.3 ns
hold                        +5.5 ps at FF                 +4.1 ps at fast
worst slew                  0.292 ns for 0.32             2.343 ns for 2.507
fanout                      no limit                      within 8 on every pin
cells, cell area            42,228, 5,688.4 um2           59,078, 856,137 um2
power, IR drop              8.00 mW, 0.40%                40.2 mW, 0.11%
=========================== ============================= =============================

IHP's worst path runs from ``u_mdu.done_negate_q`` into ``u_mdu.product[56]``, the multiplier's final
add. The first sign-off run of r25 (``runs/r24/signoff_exu_ihp_r25_first.txt``) gave ``SIGNOFF FAIL``,
because the synthesis netlist had not been copied into the working copy's build folder: ``size``,
``equiv`` and ``gatesim`` stopped on the missing file, and ``record`` missed its cell count. With r24's
netlist in place (the same file as r21's, sha1 39c58d05), those three passed on their own
(``signoff_exu_ihp_r25_synth.txt``), and a full run with ``--record`` gave ``SIGNOFF OPEN``, setup being
the one open item (``signoff_exu_ihp_r25.txt``).

Own checks of r24 (``make signoff-own``): ``XCHECK PASS``; shift simulation and capture test pass on
ASAP7 (8 chains of 98 to 643 flip-flops, 62 of 62 faults in 138 patterns) and did not run on IHP; the
floorplan check passed on ASAP7 (62.8%, every datapath register in its band) and ran on IHP's
pass-through copy, which is not a signed layout. On r25's IHP layout the same scripts ran by hand: shift
simulation passes on the eight chains, the capture test detects 62 of 62 faults in 203 patterns, and the
floorplan check passes at 75.9% with every datapath register in its band (growth 28.2%: repair 146,076,
tree 32,467, sizing 5,784, ports 2,945, hold 702 and antenna 109 um2).

Release
-------

``signoff run signoff/exu_asap7.toml --release`` on r24's ASAP7 layout, in the run's checkout at
a2972ed: see ``runs/r24/release_exu_asap7.txt``. ``make handoff-asap7 HANDOFF_RUN=r24`` and
``make handoff-check-asap7`` passed (``HANDOFF CHECK PASS asap7``), with the same read-back figures as
r22 (``handoff_r22.rst``), since the database is the same.

``signoff run signoff/exu_ihp.toml --release`` on r25's IHP layout gives ``SIGNOFF FAIL``, 29 checks
passed and ``slack`` failed, because the release bars admit no open item
(``runs/r24/release_exu_ihp_r25.txt``).
