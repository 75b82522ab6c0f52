ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``, ``make <kit>-eco``) takes the routed database, times it on its own
extracted wires at every corner, repairs what remains (slew, load and fanout, then setup and hold with the
margins in ``flow/<kit>/eco.tcl``), legalises only the new and changed cells, routes again only the nets
whose pins changed or whose cells moved, and ends with the detailed router's count of violations. Since
run r16 its repair had been off on both kits, after detailed routing following it counted 510,764 (ASAP7)
and 104,070 (IHP) violations at 30% of its first pass and stopped on ``DRT-1010``.

Cause
-----

The stage was compared step by step with the ECO notes of ``signoff help closing`` (fillers removed first
and put back after, unchanged cells locked around legalisation, the wires of every net whose pins changed
or moved destroyed before incremental global routing, routing read from the database rather than through
DEF). All of those were in place. The difference was the extraction: the stage extracted the routed
layout in its own session, and OpenROAD's extraction rewrites every wire of the database that it reads.
The router's patches are dropped and each net's paths are redrawn as one tree of segments. The detailed
router then read those rewritten wires back as the layout to keep, stopped on the first one that starts
with an extension (``DRT-1010`` on port nets such as ``scan_out[7]``), and, once port nets were routed
again, counted the rewritten wires of every net as violations. The rewriting had been seen once before,
in run r15, when the stage still wrote its database after extraction: sign-off then read 1,520 Metal3
and 541 Metal4 minimum-area violations on IHP, and since commit a9f7bc8 the database is written first.
Writing first kept the database clean but not the stage's own session, in which the router ran.

Fix
---

- Extraction runs in a session of its own (``exec openroad`` on the database as written), and the stage
  reads the SPEF of each corner back with ``read_spef -corner``. The stage's own database is never
  extracted, so the router sees the routed wires as the route stage left them.
- The blanket removal of every port net's wire, added for ``DRT-1010``, is gone; a net that the router
  cannot reach past an old wire (``DRT-1231``) still loses its wire, and routing starts again.
- A net that the repair changes loses its extracted wire. It was timed without wires (``EST-0027``), so
  IHP's long-wire buffers came out as ``sg13g2_buf_1`` driving up to 117 fF. The stage now sets the
  parasitics source to placement after reading the SPEF (``est::set_parasitics_src placement``), so a
  changed net is estimated from its placement with the flow's per-corner wire values, while every
  unchanged net keeps its extracted wire. A trial on r21's placed IHP database, with SPEF capacitances
  scaled by five, showed an unchanged net's wire capacitance still scaled after ``repair_design``, and no
  ``EST-0027`` in the log.
- On IHP the electrical repair breaks no long wires (no ``-max_wire_length``), since on a routed layout
  those buffers cut routed wires; slew and load keep the flow's margins. ``scan_mode``'s case analysis is
  lifted for the electrical repair, as in the flow's other repairs.
- The change is kept only if detailed routing ends with no violations and each class (setup, hold,
  electrical) is met or no worse than before, read on the changed layout's own extracted wires. Otherwise
  the routed layout goes on as it is, and ``reports/eco.txt`` says why.

The repair is on for both kits.

Results (run r22)
-----------------

Two repair steps stopped on r22's routed IHP layout and were taken out of the stage: the setup repair's
buffer removal crashed (signal 11 in ``Resizer::stitchTrees``, after ``makeBufferedNet`` had failed on
extracted nets), and its rebuffering stopped on a net whose global routes reached one of its two pins
(``RSZ-0074``), also when every net had been routed globally first. Setup is now repaired by sizing and
pin swaps only.

============================== ======================= =======================
figure                         ASAP7                   IHP
============================== ======================= =======================
routed, own extraction         setup +1.0 ps, hold     setup -2.407 ns (TNS
                               +5.5 ps, no electrical  -352.9), hold +0.028 ns,
                               miss                    1 fanout pin
repair                         25 buffers on 20 nets   727 cells sized up, 1,073
                               (slew at the 30%        pin swaps, 1 hold buffer
                               margin), 1 cell to
                               another threshold
nets routed again              55 (28 wires removed)   3,162
routing violations at the end  114 after the third     0 (after one antenna
                               iteration; stopped      round)
changed layout, own extraction not reached             setup -2.271 ns (TNS
                                                       -272.6), hold +0.031 ns,
                                                       2 fanout pins
kept                           no: stopped for time;   no: the fanout count rose
                               repair switched off
============================== ======================= =======================

On IHP the stage's own rule dropped a change that improved setup by 0.136 ns: the antenna round added a
diode to ``wire31570``'s net, which the flow counts as a ninth load. The one fanout miss that sign-off
then read, ``place19333`` driving ten register-file flip-flops, was in the routed layout before the
stage, and its electrical repair did not split it (``RSZ-0035`` found it; no buffer was inserted). The
detailed routing of 55 nets on ASAP7 took as long as a whole iteration of the full route, since the
router's iterations sweep the whole die.

Results (run r25)
-----------------

The stage's fanout count now leaves antenna diodes out, as sign-off does, and a driver left over its
limit by the setup repair is split (``closure_fanout.rst``). On r24's routed IHP layout, which read
-3.562 ns and -0.042 ns of hold on its own extraction, the stage kept its change:

============================== =======================
figure                         IHP (r25)
============================== =======================
before, own extraction         setup -3.562 ns, hold
                               -0.042 ns, no electrical
                               miss (2 drivers of 8
                               loads and a diode)
repair                         2 buffers on 7 nets, 732
                               cells sized up, 882 pin
                               swaps, 19 hold buffers
nets routed again              2,892 (2,869 wires
                               removed)
routing violations at the end  0 (127, 14, 8, 0)
after, own extraction          setup -2.491 ns, hold
                               +0.032 ns, no electrical
                               miss
kept                           yes
============================== =======================

On ASAP7 the repair stays off, so the stage has changed a routed layout on IHP only.
