r15 to r17: second full pass, routed-layout ECO trials and CI
==============================================================

r15 is ``make signoff`` on a clean checkout, r16 the trials of an ECO stage on the routed databases of
r13 and r14, and r17 and r18 the CI runs of commits 9ed36f7 and 87075bc.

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
- at commit a9f7bc8 for IHP, whose ECO stage writes the database before extraction: sign-off had
  found 1,520 Metal3 and 541 Metal4 minimum-area violations in the first IHP result, because the
  extraction of the ECO stage had dropped the router's patches. IHP's ECO, final and views stages ran
  again; ``make asap7-final asap7-views`` then followed ASAP7's routing at the same commit.
  ``signoff run --record`` ran on each level, and the own checks after, as ``make signoff`` does.

The stages up to routing have the same inputs at b73f71b, 74596db, 9ed36f7 and a9f7bc8.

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
routed, extracted               +9.3 ps, hold +4.3 ps   -0.738 ns, TNS -32.3 ns,
                                                        hold +0.022
detailed-routing violations     10,382 1,448 1,139 37   14,111 3,912 3,438 57 19 13
after each iteration            4 2 2 0                 13 0, then after antenna
                                                        repair 41 13 10 0
routed electrical violations    29, most on the         4 pins over the slew limit on
                                register-file clock     the scan_mode input's net,
                                gates' enable pins      1 fanout of 9
=============================== ======================= =======================

IHP's global routing took 60 minutes, most of it in repair of 680 endpoints, and its detailed routing
86 minutes. ASAP7's detailed routing took 2 hours 49 minutes, beside IHP's runs, the trials and CI. Global routing left Metal2 at 62.9%, Metal3 at 59.2%, Metal4 at 19.5% and Metal5 at 31.5%
of their adjusted capacity. ASAP7's global routing, with M2 and M3 held back (0.5 and 0.4), left M2 at
57.5%, M3 44.1%, M4 42.6%, M5 8.1%, M6 29.9% and M7 0.1%.

The tree stage split the ``ring_clk`` root net, which the tree builder had again given 16 loads, into two
groups of 8. The register-file clock gates' enables are now buffered: none is among the slew violators.

Sign-off of r15
~~~~~~~~~~~~~~~

``signoff run --record`` on each level, from the routed databases above. The first runs judged against
the pending list of the first pass; IHP's verdict was ``SIGNOFF FAIL`` only because nothing failed under
its old fanout row any more. With the list renewed (commit e5b7ed2), both ran again in full and ended
``SIGNOFF OPEN`` (``runs/signoff.csv``; excerpts in ``runs/r15/signoff_exu_asap7.txt`` and
``runs/r15/signoff_exu_ihp.txt``, the flow's own reports in ``runs/r15/flow_reports.txt``).

========================= ===================================== =====================================
group                     ASAP7                                 IHP
========================= ===================================== =====================================
slack                     setup +9.3 ps (SS); hold -0.18 ps at  setup -0.749 ns (slow, maximum RC),
                          FF on 1 of 9,162 endpoints, from      186 of 9,168 endpoints, TNS -33.3 ns,
                          ``scan_in[3]``                        from the operand registers through
                                                                the E1 adder; hold +0.034 ns (fast)
electrical                slew: 12 pins over 0.32 ns at SS      slew: 4 pins over 2.507 ns at slow,
                          (worst 0.348 ns, the register-file    worst 2.69 ns, the ``scan_mode``
                          clock gates' enable pins), 8 at TT,   input buffer's net; fanout and
                          17 at FF                              capacitance within the limits
clocks                    pass; skew 24 ps, latency 190 ps,     pass; skew 0.281 ns, latency
                          clock slew 27 ps                      1.630 ns, clock slew 89 ps
drc                       pass: 0 violations on 36 of the die's pass: 0 violations, density not
                          100 windows, 26,517 stock markers     checked
lvs                       pass (metal traced to the cells'      pass
                          pins; the kit has no LVS deck)
routing, antenna          pass; antenna not applicable          pass
power, ir                 7.96 mW, static drop 0.43%            39.5 mW, static drop 0.10%
every other group         pass                                  pass
========================= ===================================== =====================================

The own checks on the final netlists and databases, as ``make signoff`` runs them: ``make xcheck`` passes;
the scan shift simulation passes on both (8 chains, 4,562 flip-flops); the capture test detects 62 of 62
faults on ASAP7 (183 patterns) and IHP (174 patterns); the floorplan check fails on utilization alone,
61.1% on ASAP7 against 58% and 64.3% on IHP against 60%, and holds every datapath register in its
slice and band, the SLVT share (11.4%) and every clock gate's test enable. On IHP its trace of the test
enables first stopped at a hold delay cell that repair had put on the ``scan_en`` input, and reported all
31 gates; the check now follows delay cells as it follows buffers, and still fails with one gate's test
enable moved to ``scan_mode``.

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

r18: CI of commit 87075bc
-------------------------

``.ci/run`` on a clean checkout of commit 87075bc, at low priority beside r15's last sign-off run:
``CI PASS`` after 24 minutes, with the placement of r17 cell for cell (39,193 and 56,296 cells, slack
+60.4 ps and -0.926 ns).
