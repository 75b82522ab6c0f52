History to release 1.1
======================

This is the status that the README gave at release 1.1 (commit f1d6291, run r33), before the multiplier
change of ``runs/multiplier_w16.rst``. Figures are those of the runs named in it.

What was closed at release 1.1
------------------------------

- Specification, interface, review table and reference model.
- RTL of every unit at full size, ``MUL_PASS_WIDTH`` = 32 for both kits (chosen in run r01), frozen at
  commit 84a6f99, with two changes after the freeze, each with its reason in the review table (see RTL
  freeze below).
- Testbench: 11 runs, all ``BENCH PASS`` in about 8 s, with the figures above. The run ``sustained``
  checks in every cycle when the write port takes a waiting multiply/divide result or load return under
  sustained issue, as the specification's write-back rule states it (R22), against the model's cycle
  model of the dispatch slot; the error run arms the injection points of the product check, the division
  check and the write-back comparison (``INJECT`` bits 7 to 9, R20) and checks each detection and report
  against the model. Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` groups pass on both
  levels in CI (run r26).
- Mutants: of the three that had survived, the trial-adder one is killed by the corners run's case
  ``divide_killed_carry``, and the range-adder one and the Booth digit-0 one (``u_mdu.g_digit[0]``) are
  proved equivalent to the original RTL by ``make mutant-proofs``, the latter by a per-pass lemma and an
  induction with the multiplier passes cut (``runs/mutant_proofs.rst``).
- Three planted design faults, each a ``[[fault]]`` of both levels with a patch in ``tests/cases/faults``
  that says it is a deliberate test bug: the add check without the carry-out fold, the right-shift
  prediction without the shifted-out bits, and the multiply check without the product's sign.
  Sign-off's ``faults`` check passes on both levels in r27 and r33: the bench catches each of the three.
- Outline fixed at the freeze as dimensions at the specification's utilization, within the locked die
  goals; the floorplan check holds the utilization at the floorplan within one point (57.96% and 59.23%
  in r24 and r27) and reports the growth after it by cause (``runs/closure_outline.rst``).
- ECO stage on the routed layout (``make <kit>-eco``): the cause of r16's failure was found (extraction
  in the stage's own session rewrote every wire), and the stage now repairs on its own extraction,
  routes only the changed nets and keeps the change only if it routes clean and no class reads worse,
  with fanout counted without antenna diodes as sign-off counts it. In r25 it changed IHP's routed
  layout: 2,892 nets routed again with 0 violations, setup from -3.562 to -2.491 ns and hold from -0.042
  to +0.032 ns on its own extraction, and the change was kept (``runs/closure_eco.rst``). In r27 it did
  the same inside ``make signoff``. Since commit 5783c45 it also puts a buffer after each gate on a
  violating path whose output slew exceeds 0.5 ns on IHP; in r33 that took 150 buffers, routed with 0
  violations, and setup from -1.836 to -1.256 ns on its own extraction (``runs/closure_setup.rst``).
- Slew: ASAP7's repair margin is 30%, from the coupling on the register-file clock-gate enables, and
  IHP's ``scan_mode`` net is repaired with its case analysis lifted (``runs/closure_slew.rst``).
  In r33 no pin is over the limit: the worst on ASAP7 is a register-file clock
  gate's enable at 0.292 ns for 0.32, and on IHP 1.682 ns for 2.507 (2.343 ns in r27).
- Hold: ASAP7's hold margin is 15 ps, from the gap of up to 12.4 ps between the repair's view and
  sign-off over the worst hundred endpoints (``runs/closure_hold.rst``). In r22, r24, r27, r31 and r33 ASAP7's hold at FF
  is +5.5 ps at sign-off.
- Fanout on IHP: the fanout of 9 in r15 was an antenna diode, which sign-off counts as load. The real
  miss of r22 (one buffer driving ten register-file flip-flops, left by the setup repair's buffer
  removal) is split after timing repair at global routing and in the ECO, and sign-off of r25, r27 and
  r33 passes every fanout item (``runs/closure_fanout.rst``).
- Constraints for ``func`` and ``shift`` on both kits; scan with eight chains stitched by location; clock
  trees; routing on M2 to M7 and Metal2 to Metal5 with GDS streamed with the kit's layer map. In r33
  sign-off's ``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``routing``, ``antenna``, ``grid``,
  ``placement``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``corners``, ``parasitics``, ``power``,
  ``ir``, ``drc`` and ``lvs`` pass on both levels (``antenna`` is not applicable on ASAP7).
- ``make signoff`` of one commit: r33 built both kits from a clean checkout of commit f1d6291 to GDS with
  the ECO stage in, ran ``signoff run --record`` on both levels and the own checks, with no stage
  finished by hand, in 101 minutes (``runs/closure_setup.rst``), as r27 (commit cf575c8) and r31 (commit
  c9d3670) did.
- Own checks: ``make signoff-own`` inside r33 passed on both kits, as in r27 and r31. The four-state reset run
  (``make xcheck``) passes. The shift simulation passes on eight chains of 98 to 643 flip-flops (4,593 in
  all). The capture test detects all 62 stuck-at faults on the register-file write enables (138 patterns
  on ASAP7, 203 on IHP). The floorplan check passes on both routed layouts, every one of the 2,724
  datapath registers in its band and slice, with the growth since the floorplan by cause (8.4% on ASAP7,
  27.9% on IHP in r33).
- Hand-off: ``make handoff`` writes GDS, LEF, Liberty at the slow and fast corners (each written in a
  session with only its corner loaded), the netlist, SPEF of each corner, the SDC of each mode and a
  manifest; ``make handoff-check`` reads them back. The read-back passed on both kits for r27
  (``runs/r27_release.rst``), with the same figures as for r24 and r25 (``runs/handoff_r24.rst``), and
  for r33 (``runs/r33/``). The integration
  manual is ``doc/integration.rst``.
- CI passes on a clean checkout of commit f1d6291 in 15 minutes with an empty ``HOME`` (run r33c,
  beside an ECO run), as it did on c9d3670 in 16 minutes (r31c) and on the release 1.0 commit cf575c8
  in 30 minutes (r28).

What was open at release 1.1
----------------------------

The one item that sign-off of r33 fails is listed in ``signoff/pending`` with its figures; the bench has
no open item, and signoff takes one list, so there is no ``tb/pending``.

- IHP setup: -1.240 ns at the slow corner with maximum RC, 304 of 9,230 endpoints, TNS -103.1 ns
  (sign-off of r33, commit f1d6291; r31 read -1.857 ns, r27 -2.499 ns). The worst path runs from
  ``u_mdu.operand_a[63]`` through five ``sg13g2_buf_16`` stages across the multiplier band (0.95 ns),
  18 cells of partial-product and accumulation logic (3.3 ns) and two ``o21ai_1`` stages, each now
  followed by an ECO buffer, into ``u_mdu.accumulator_carry[37]``: 6.6 ns of data path for a 6 ns
  period, with the capture clock 0.21 ns early. Causes found (``runs/closure_setup.rst``): at the fixed outline the 64 slices span
  2.16 mm; the kit makes several gates in one strength only, and they drive its long wires;
  legalisation moved resized cells of the multiplier's band up to 200 um, where the band was 90 to
  98% full; the global route's wire model puts Metal5 at 0.095 fF/um where the extraction fits
  0.224 fF/um; and in the ECO the routed result falls 0.38 ns short of the repair's own estimate,
  after legalisation and rerouting (r34). Tried and kept: per-group copies of the E1 loop's controls
  (r19), every net routed again after repair (r22), the ECO's sizing repair (r25), the detailed
  placement optimiser after the tree and before the full reroute (r30, r31: -2.499 to -1.857 ns),
  buffers after weak gates in the ECO (r32, r33: -1.857 to -1.240 ns). Tried and dropped: a maximum
  repair wire of 300 um, a conditional-sum adder, 100 repair passes, a second setup repair after the
  reroute (r24a), sending far-moved cells back in the ECO (r30), Metal5's capacitance set to the fit
  (r30 C: routed -1.991 against -1.836 ns), a second ECO round (r34: -1.269 against -1.256 ns),
  route-based estimates in the ECO (r35: stopped on ``RSZ-0074``). Per-group copies of the final
  add's controls were tried at placement only (r29); the RTL is unchanged. Not tried: copies of the
  multiplier's operand registers, and fixing the multiplier's registers in their band.
  Buffers after weak gates at global routing as well (r37, in the flow since, not yet run clean) read
  -1.102 ns on 496 endpoints, TNS -136.3 ns: a better worst path and a worse total.
- IHP hold at the fast corner is met by +46.2 ps at sign-off of r33 (+4.1 ps in r27), against the flow's margin of 30 ps
  on its own extraction (+32 ps after the ECO).
- The ECO stage repairs setup by sizing, pin swaps and, on IHP, a buffer after each slow weak gate
  only: buffer removal crashed (signal 11), and rebuffering (r22) and route-based estimates of the
  changed nets (r35) stopped on an incomplete global route (``RSZ-0074``) on the routed IHP layout. Its repair
  is off on ASAP7, whose routed layout meets every class, since the detailed routing of its 55 changed
  nets swept the whole die for over an hour in r22; so the stage has changed a routed layout on IHP
  only.
- The multiplier's internal registers are not fixed in their band, so placement spreads them over the
  die's height.
- The mutant proofs start from a state of zeros, as the reset leaves the multiply/divide unit, and the
  digit-0 proof is written for 32-bit multiplier passes only.
- Under the write-back rule, a load return waits as long as a back-to-back multiply stream lasts: 74 edges
  behind 40 multiplies in the run ``sustained`` (review table, R22).
- The flow's ``shift`` session on ASAP7 times only 4,968 of 9,162 endpoints: register-file flip-flops
  behind clock gates whose test enable is held at 1 pass no clock edge in OpenSTA. The shift mode's hold
  on them rests on sign-off alone.
- The capture test faults only the clock gates' enable pins, and never pulses ``ring_clk`` in capture.
- Verilator 5.046 was seen to evaluate ``handle == null && flag`` wrongly when the class handle was set
  from a function; the bench avoids that form.
- Sign-off scales IHP's extracted capacitance by 1.12 and 0.88 for its maximum and minimum RC; the flow
  scales resistance and capacitance by 1.11 and 0.90.
- ASAP7's detailed routing took 2 hours 40 minutes at eight threads in r22 and r24, and 2 hours 11
  minutes in r27 for the same result.
- ``make handoff-check`` must be given the ``HANDOFF_RUN`` that the hand-off was built with: the hand-off's
  stamp includes the run's name, so a check without it takes the empty name as a changed input, starts
  to build the hand-off again and stops asking for the name (seen in r27).
- CI took 15 minutes in r33c and 16 in r31c on this machine, within the aim of 20; on earlier machines
  it took 28 to 30 minutes beside a sign-off run (r26, r28).

Release 1.1
-----------

Release 1.1 is commit f1d6291 with the layouts of run r33 (``runs/closure_setup.rst``, ``runs/r33/``).
From a clean checkout of that commit, ``make signoff`` ran uninterrupted (17:39 to 19:20 UTC).
``make handoff-<kit> HANDOFF_RUN=r33`` and ``make handoff-check-<kit> HANDOFF_RUN=r33`` followed on both
kits, and then ``signoff run --release`` on both levels, each with its own ``--out``.

======================= ==================================== ====================================
item                    ``exu_asap7``                        ``exu_ihp``
======================= ==================================== ====================================
sign-off (``--record``) ``SIGNOFF PASS``                     ``SIGNOFF OPEN`` (setup)
release (``--release``) ``SIGNOFF PASS``, 29 passed          ``SIGNOFF FAIL`` (slack, record)
hand-off read-back      ``HANDOFF CHECK PASS``               ``HANDOFF CHECK PASS``
======================= ==================================== ====================================

The manifests give the commit (f1d6291, working tree clean), the run (r33) and each file's sha1; the
final databases' sha1 are 0402da9b (ASAP7) and 9f9e3803 (IHP). The read-back reports are
``runs/r33/handoff_check_<kit>.txt`` and the release runs' summaries ``runs/r33/release_exu_<kit>.txt``.
``exu_ihp`` is not signed off: its hand-off is its best routed layout, with setup open at -1.240 ns on
304 endpoints, and every item under What is open stands at this release. Its release run fails on
``slack``, as an open item must under the release bars, and on ``record``: commit f1d6291 holds r31's
record of IHP setup (-1.857 ns), and r33's -1.240 ns lies outside the record's tolerance of 0.12 ns.
r33's record is in ``runs/signoff.csv`` from commit 7e8ca8c on, whose flow and constraints are
f1d6291's; the same release run on that commit fails on ``slack`` alone, 29 passed
(``runs/r33/release_exu_ihp_7e8ca8c.txt``).
ASAP7's layout is release 1.0's, but its database bytes are not: r33 stored some lists of object
numbers in another order (``runs/closure_setup.rst``, run r36), so the sha1 differs from r27's 48584e2c
while the DEF of the routed layout is the same.

Release 1.0
-----------

Release 1.0 is commit cf575c8 with the layouts of run r27 (``runs/r27_release.rst``). From a clean
checkout of that commit, ``make signoff`` ran uninterrupted. ``make handoff-<kit> HANDOFF_RUN=r27`` and
``make handoff-check-<kit>`` followed on both kits, and then ``signoff run --release`` on both levels, each
with its own ``--out``.

======================= ==================================== ====================================
item                    ``exu_asap7``                        ``exu_ihp``
======================= ==================================== ====================================
sign-off (``--record``) ``SIGNOFF PASS``                     ``SIGNOFF OPEN`` (setup)
release (``--release``) ``SIGNOFF PASS``                     ``SIGNOFF FAIL`` (slack only)
hand-off read-back      ``HANDOFF CHECK PASS``               ``HANDOFF CHECK PASS``
======================= ==================================== ====================================

The hand-off of each kit is in ``build/handoff/<kit>/``: GDS, LEF, Liberty at the slow and fast corners,
the netlist, SPEF of each corner, the SDC of ``func`` and ``shift``, and a manifest. The manifest gives
the commit (cf575c8, working tree clean), the run (r27) and each file's sha1. The final databases'
sha1 are 48584e2c (ASAP7) and 0e36c57e (IHP).

``exu_ihp`` is not signed off. Its hand-off comes from its best routed database, r27's. That database is
the same as r25's, and sign-off finds setup open on it. Open at release:

- IHP setup, -2.499 ns on 527 endpoints, which fails the release bars as an open item;
- every item under What is open.

Before r27, two candidates were built that were not single ``make signoff`` runs:

- commit 0eb79c6 with the layouts of run r22, built by the parts of ``make signoff`` one after another.
  Its IHP layout also failed fanout.
- commit a2972ed (run r24), whose IHP part stopped in the ECO stage and was finished by hand in r25.

RTL freeze
----------

The RTL is frozen at commit 84a6f99. From here on, an RTL change needs a reason from a report, a review or
a failing test. Two came after the freeze, each with its reason in the review table: the injection points
of the multiply/divide checks (R20: three arm flip-flops and a few gates) and one copy of the ALU's result
controls for each 16-bit group (R21: the E1 loop's controls were broadcast from one flip-flop over 2 mm on
IHP).

The outline was fixed at the freeze from the frozen netlist's cell area after the scan flip-flop swap and
the tie cells (run r15, a clean checkout of commit b73f71b, whose RTL is that of 84a6f99), at the
specification's utilization and with no allowance for growth; the derivation is in the specification,
Floorplan. The flow's settings give the die as dimensions, so a later RTL change moves the utilization at
the floorplan and not the die; the floorplan check fails if it moves more than one point.

=============================== =============================== ===============================
figure                          ASAP7                           IHP
=============================== =============================== ===============================
cell area at the freeze         5,272.3 um2                     674,737.3 um2
utilization target              58%                             60%
core outline                    194.400 x 46.980 um             2,146.560 x 525.420 um
die outline                     196.560 x 49.140 um (4.00:1)    2,162.160 x 540.540 um (4.00:1)
die area (locked goal)          9,659.0 um2 (at most 9,700)     1,168,734 um2 (at most 1,175,000)
=============================== =============================== ===============================


Targets and results at release 1.1
----------------------------------

The figures come from run r33 (commit f1d6291, ``runs/closure_setup.rst``) unless the row says
otherwise, and ``runs/signoff.csv`` holds r33's record. Placed timing is that of CI run r33c on the same
commit, whose cell counts, slack and cell area equal those of r28: slow corner, estimated wires,
ideal clocks.

============================== ======================= ======================= ======================= =======================
figure                         ASAP7 target            ASAP7 measured          IHP target              IHP measured
============================== ======================= ======================= ======================= =======================
core clock                     937.5 MHz (1.066 ns)    +1.0 ps worst slack     166.7 MHz (5.998 ns)    -1.240 ns worst slack,
                                                       (sign-off, SS)                                  304 endpoints, sign-off
                                                                                                       at slow, maximum RC
hold (sign-off, fast)          met                     +5.5 ps (FF)            met                     +0.046 ns
placed slack aimed at          -53 ps or better        +22.4 ps                -0.30 ns or better      -1.527 ns, missed
                                                                                                       (wires at maximum RC)
logic cells at synthesis       about 46,000            37,295 (-18.9%), r01    about 34,000            42,585 (+25.2%), r01
cells after placement          none                    39,354                  none                    56,908
utilization at the floorplan   58% at 4:1              57.96%, 4.000:1         60% at 4:1              59.23%, 4.000:1
die area                       at most 9,700 um2       9,659.0 um2             at most 1,175,000 um2   1,168,734 um2
SLVT cells                     at most 25%             11.6% (placed)          none                    none
ALU operations per cycle       1                       1.000 (bench)           1                       1.000 (bench)
multiply interval              64/W cycles             2.00 at W = 32 (bench)  64/W cycles             2.00 at W = 32 (bench)
ALU status at the commit port  edge 7 at the latest    edge 6, 7 when held     edge 7 at the latest    edge 6, 7 when held
datapath registers in slices   all                     2,724 of 2,724 (routed) all                     2,724 of 2,724 (routed)
slew, capacitance, fanout      within limits           within limits; worst    within limits           within limits; worst
                                                       slew 0.292 ns for 0.32                          slew 1.682 ns for 2.507
DRC and LVS                    clean                   clean *                 clean                   clean **
power at the workload          none                    8.00 mW, drop 0.40%     none                    39.5 mW, drop 0.11%
============================== ======================= ======================= ======================= =======================

\* Sign-off's deck ran on 36 of the die's 100 windows, with 26,850 markers in 14 rules that stock blocks
break too; LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
\*\* Density was not checked.

After routing in r33, IHP has 854,445 um2 of cells (75.8% of the core): the tree, repair and hold
buffers, antenna diodes, sizing and the ECO's buffers added 27.9% to the cell area at the floorplan,
145,969 um2 of it in repair (the final floorplan check). ASAP7 has 5,688.4 um2 (62.8%), 8.4% over the
floorplan, as in r27 (``runs/closure_outline.rst``).

The cell counts are logic cells (buffers and ties aside) at the first synthesis, of commit d5d8848 at
``MUL_PASS_WIDTH`` 32 (run r01). The planned sizes are missed by 19% under (ASAP7) and 25% over (IHP);
nothing was added or removed to move them.

