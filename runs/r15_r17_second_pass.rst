r15 to r17: second full pass, routed-layout ECO trials and CI
==============================================================

r15 is ``make signoff`` on a clean checkout, r16 the trials of an ECO stage on the routed databases of
r13 and r14, and r17 the CI run of commit 9ed36f7.

r15: second full pass from a clean checkout
-------------------------------------------

``make signoff`` started at 01:46 on a clean checkout of commit b73f71b with an empty build folder, with
6 threads for each kit. It was stopped twice and started again in the same checkout, each time after
``git pull``:

- at commit 74596db, 53 minutes in: the ECO stage of b73f71b had failed in the trials (r16). ASAP7 had
  reached detailed routing and IHP global routing; those two stages started again, and the content
  stamps kept every stage before them, whose inputs had not changed.
- at commit 9ed36f7, once IHP had left detailed routing: ``make ihp-final ihp-views`` went on from the
  routed database, while ASAP7's detailed routing ran on.
- at commit COMMIT_FIX for IHP, whose ECO stage writes the database before extraction: sign-off had
  found 1,520 Metal3 and 541 Metal4 minimum-area violations in the first IHP result, because the
  extraction of the ECO stage had dropped the router's patches. IHP's ECO, final and views stages ran
  again; ``make asap7-final asap7-views`` then followed ASAP7's routing at the same commit.
  ``signoff run --record`` ran on each level, and the own checks after, as ``make signoff`` does.

The stages up to routing have the same inputs at b73f71b, 74596db, 9ed36f7 and COMMIT_FIX.

Flow figures, from the flow's own reports (both corners loaded, IHP's wires scaled by 1.11 at the slow
corner and 0.90 at the fast one):

=============================== ======================= =======================
figure                          ASAP7                   IHP
=============================== ======================= =======================
placed cells, utilization       39,193, 57.2%           56,296, 61.0%
placed slack, slow, ideal       +60.4 ps                -0.926 ns
after stitching                 +55.9 ps, hold -0.93 ps -1.178 ns, hold +0.069
after the tree and repair       +32.2 ps, hold +0.46 ps -0.844 ns, hold +0.030
after global routing and repair +0.4 ps, hold +10.0 ps  -0.540 ns, hold +0.022
global-route overflow           0                       0
routed, extracted               ASAP7_ROUTED            -0.738 ns, TNS -32.3 ns,
                                                        hold +0.022
detailed-routing violations     ASAP7_DRT               14,111 3,912 3,438 57 19 13
after each iteration                                    13 0, then after antenna
                                                        repair 41 13 10 0
routed electrical violations    ASAP7_ELEC              4 pins over the slew limit on
                                                        the scan_mode input's net,
                                                        1 fanout of 9
=============================== ======================= =======================

IHP's global routing took 60 minutes, most of it in repair of 680 endpoints, and its detailed routing
86 minutes. Global routing left Metal2 at 62.9%, Metal3 at 59.2%, Metal4 at 19.5% and Metal5 at 31.5%
of their adjusted capacity. ASAP7's global routing, with M2 and M3 held back (0.5 and 0.4), left M2 at
57.5%, M3 44.1%, M4 42.6%, M5 8.1%, M6 29.9% and M7 0.1%.

The tree stage split the ``ring_clk`` root net, which the tree builder had again given 16 loads, into two
groups of 8. The register-file clock gates' enables are now buffered: none is among the slew violators.

r16: ECO trials on the routed databases of r13 and r14
------------------------------------------------------

The ECO stage (``flow/eco.tcl``) times the routed layout on its extracted wires, repairs slew, load,
setup and hold, legalises only the new and changed cells, removes the wires of the nets that changed,
and routes again. Each trial ran from the routed database of r13 (ASAP7) or r14 (IHP), at two or three
threads, beside r15:

=== ============================================================== =====================================
try what happened                                                  change that followed
=== ============================================================== =====================================
1   IHP: detailed placement failed on ``u_mdu.product[89]``, a     fixed cells kept their type
    flip-flop that repair had widened, among locked neighbours
2   both: ``estimate_parasitics`` ahead of ``read_spef`` stopped   changed nets timed by the wire load
    repair (EST-0104, inconsistent parasitics)                     model
3   both: flip-flops marked untouchable stopped hold buffering on  flip-flops and fixed cells set back
    their outputs (RSZ-3009, RSZ-3006)                             to their type after repair
4   repair then ran: IHP -0.628 ns on 315 endpoints to -0.125 ns   
    on 4 (560 long-wire buffers, 177 cells resized, 141 pin
    swaps); ASAP7 slew on 10 nets and hold on 11 endpoints mended
5   IHP: detailed routing stopped reading back the wire of         port nets routed again; a net that
    ``scan_out[7]`` (DRT-1010)                                     stops the router loses its wire and
                                                                   routing starts again
6   the same after a round trip of the database through DEF        the round trip left out
7   detailed routing after the ECO counted 510,764 (ASAP7) and     repair switched off
    104,070 (IHP) violations at 30% of its first pass, 209,980
    (IHP) at 60%; ASAP7 had taken 7 to 15 minutes for each 10%
=== ============================================================== =====================================

With the repair off, the stage times the routed layout at every corner, writes its report
(``reports/eco_routed_timing.txt``) and passes the database on unchanged. The cause of the violations of
try 7 was not found.

r17: CI of commit 9ed36f7
-------------------------

``.ci/run`` on a clean checkout of commit 9ed36f7, at low priority beside r15's routing: ``CI PASS`` after
34 minutes. Placed slack +60.4 ps (ASAP7) and -0.926 ns (IHP, wires scaled to the maximum RC), cells
39,193 and 56,296, utilization 57.2% and 61.0%; the early sign-off and the floorplan check passed on both.
