Geranium-EXU integration
========================

``exu`` is the integer execution slice of an RV64 core with residue and parity checking. It is handed to
chip integration as two flat hard macros built from the same RTL: ``exu_asap7`` for the safety island of
an ADAS SoC, one per core across four RV64 cores, and ``exu_ihp`` for a radiation-tolerant on-board
computer with two cores. Both macros have the cell name ``exu`` and the same ports. What the ports do is
given in the interface document (Geranium-EXU interface), the ring registers included. This manual gives
what the chip needs to place, supply, clock, reset and time the macro.

Since release 1.1 (run r33) the multiplier takes 16 bits a pass on both macros, so a 64 x 64 multiply can
start every four cycles, where release 1.1 started one every two. A division takes 130 cycles in the
unit's operation stage (the specification, Pipeline). The unit's datapath registers are now
placed in their bit slices, and both outlines were derived again at RTL freeze and fixed, so no layout
figure of release 1.1 applies to the current macros.

Figures that depend on the layout are read back from the hand-off files of run r70 and are marked with
it. Run r70 is ``make signoff`` on a clean checkout of commit 9c7e12d (release 1.5, see the README), and
its hand-off was read back on both kits without a fault. Both macros are signed off.

Hand-off files
--------------

``make handoff HANDOFF_RUN=rNN`` writes the files of each kit into ``build/handoff/<kit>/``. It takes
the final stage's outputs as they are and writes the views again from the final database, one corner a
session. ``make handoff-check`` reads them back (Read-back).

=========================== ======================================================================
file                        content
=========================== ======================================================================
``exu_<kit>.gds``           layout, streamed with the kit's layer map
``exu_<kit>.lef``           abstract: outline, pins, supply straps and obstructions
``exu_<kit>_slow.lib``,     timing views of mode ``func``, each written with only its corner
``exu_<kit>_fast.lib``      loaded and without a driving cell on the ports
``exu_<kit>.v``             netlist, without fill and tap cells
``exu_<kit>_slow.spef``,    extracted parasitics; on IHP the nominal extraction scaled by 1.12
``exu_<kit>_fast.spef``     (slow) and 0.88 (fast), the factors that sign-off takes as maximum and
                            minimum RC
``exu_<kit>.func.sdc``,     the block's constraints of each mode in plain SDC: clocks, case
``exu_<kit>.shift.sdc``     analysis, port budgets and exceptions with their reasons
``manifest.txt``            commit and state of the working tree, the run that made the layout,
                            the mean clock arrival of each corner, and each file's origin and sha1
=========================== ======================================================================

Outline
-------

The macro is a rectangle four times as long east-west as it is high, with its origin at the lower left
corner. The outline was derived at RTL freeze from the cell area at the utilization target (58% on ASAP7,
60% on IHP) and is fixed in the flow's settings (the specification, Floorplan), so the LEF's ``SIZE`` is
the figure to use. The LEF does not carry the slices. Their pitch and the control column below are read
from the flow's floorplan report of run r70, in which 64 slices of 45 sites (ASAP7) or 55 sites (IHP)
start at the core's west edge and the control column takes the rest of the core's width.

=============================== ========================== ==========================
figure                          ASAP7                      IHP
=============================== ========================== ==========================
outline (r70)                   189.000 x 47.250 um        2,056.320 x 514.080 um
die area (r70)                  8,930.2 um2                1,057,113 um2
core margins, x and y (r70)     1.080 and 1.080 um         7.680 and 7.560 um
slice pitch (r70)               2.430 um                   26.400 um
control column (r70)            31.320 um at the east end  351.360 um at the east end
=============================== ========================== ==========================

The macro is placed unrotated (R0), with the issue block to its south and the load-store unit to its
north. Bit i of every data bus lies over slice i, counted from the west, so the neighbours' bit slices
should have the same pitch. Every datapath register, the multiply/divide unit's included, is placed in
its slice, and the routed layouts of run r70 passed the flow's check of that placement. Only the
unrotated placement was read back.

Pins
----

Signal pins lie on the four edges, one shape each, on a vertical layer on the north and south edges and
a horizontal layer on the east and west edges. Every bus is in ascending bit order, west to east or south
to north.

======= ========== ========== ================================================================================
edge    ASAP7      IHP        ports and order
======= ========== ========== ================================================================================
south   M5         Metal2     ``iss_imm[i]`` over slice i; the other ``iss_*`` ports over the control column;
                              ``clk`` and ``rst_n`` at the middle of the edge
north   M5         Metal2     ``lsu_req_addr[i]``, ``lsu_req_data[i]`` and ``lsu_rsp_data[i]`` over slice i;
                              the other ``lsu_*`` ports over the control column
east    M4         Metal3     ``cmt_*``, ``err_alarm`` and ``ring_*``, spread over the core's height
west    M4         Metal3     ``scan_*``, spread over the core's height
======= ========== ========== ================================================================================

The read-back (r70) found 424 signal pins on both kits: 71 south, 220 north, 115 east and 18 west, with 22
buses in bit order and every slice bus bit inside its slice. Pins are 0.192 um (ASAP7) and 1.0 um (IHP)
deep. The abstract carries no antenna figures for its pins.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the top straps of the block's own grid. They run south to north
across the whole core, so the chip's grid can join every strap anywhere along it.

=============================== ================================ ================================
figure                          ASAP7                            IHP
=============================== ================================ ================================
pin layer                       M9                               TopMetal1
straps (r70)                    9 ``VDD``, 9 ``VSS``             27 ``VDD``, 27 ``VSS``
width, pitch of one net (r70)   1.6 um, 21.6 um                  2.2 um, 75.6 um
first strap (r70)               ``VSS`` at x 4.28 um,            ``VSS`` at x 20.18 um,
                                ``VDD`` at x 7.48 um             ``VDD`` at x 57.98 um
layer left to the chip          Pad                              TopMetal2
=============================== ================================ ================================

Inside the block, ASAP7 has rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9. IHP has rails
on Metal1 joined by via stacks to the TopMetal1 straps. The abstract obstructs every routing layer up to
the pin layer over the whole outline, so the chip's grid joins the straps from the layer above them,
which the block leaves free: TopMetal2 on IHP, Pad through V9 on ASAP7.

The static IR-drop limit is 2% of the supply per rail on ASAP7 and 3% on IHP, shared between the block
and the chip, since their drops add. Sign-off fed the block at its strap pins, at the workload's power,
and in run r70 read a worst drop of 0.37% (on ``VDD``) at 7.87 mW on ASAP7 and 0.11% (on ``VDD``) at
45.0 mW on IHP. The block therefore uses about 19% of the ASAP7 limit and 4% of the IHP limit, and the
chip's grid may drop 1.63% and 2.89% on the way to the straps.

Clocks
------

``clk`` clocks everything but the ring node. ``ring_clk`` clocks only the ring node and is asynchronous to
``clk``. The chip needs no phase or frequency relation between them: the ring node passes every access
to the ``clk`` domain over a four-phase handshake through two-stage synchronizers, with address and data
held stable. Both clocks enter on their own pins and are buffered inside the block. Outside its reset
either clock may stop; a ring access in progress then completes when both run.

=============================== ================== ==================
figure                          ASAP7              IHP
=============================== ================== ==================
``clk`` period, ``func``        1.066 ns           5.998 ns
``ring_clk`` period, ``func``   10 ns              50 ns
both clocks, ``shift``          10 ns              40 ns
uncertainty hold / setup        10 / 30 ps         50 / 180 ps
=============================== ================== ==================

Port budgets count from the mean arrival of the clock at the block's registers, not from the clock pin,
so the chip's tree should deliver ``clk`` to the macro's pin that much ahead of its own registers. The
mean arrival is measured from the clock pin without a driving cell and stands in the manifest for each
corner. The timing views also give the earliest and latest register as the clock tree path.

=============================== ========================== ==========================
arrival from the pin            ASAP7 (r70) slow / fast    IHP (r70) slow / fast
=============================== ========================== ==========================
``clk``, mean                   0.1622 / 0.1023 ns         1.2454 / 0.5412 ns
``ring_clk``, mean              0.0494 / 0.0315 ns         0.4492 / 0.1934 ns
=============================== ========================== ==========================

Port budgets
------------

Every port is registered at the boundary. The budgets give the share of the period that belongs to the
logic outside the block, with the neighbours' registers clocked at the mean arrival above.

=================================== ================== ================== ============================
ports                               ASAP7              IHP                clock
=================================== ================== ================== ============================
``iss_*``, ``lsu_*``                427 ps             2.4 ns             ``clk``
``cmt_*``, ``err_alarm``            533 ps             3.0 ns             ``clk``
``scan_in[6:0]``, ``scan_out[6:0]`` half the period    half the period    ``clk``
``ring_in_*``, ``ring_out_*``,      half the period    half the period    ``ring_clk``
``scan_in[7]``, ``scan_out[7]``
every port, ``shift``               half the period    half the period    the clock of its chain
=================================== ================== ================== ============================

Minimum delays are zero. Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` or ``sg13g2_buf_4``, and
outputs to load 5 fF (ASAP7) or 20 fF (IHP). ``rst_n``, ``ring_rst_n`` and ``ring_node_id`` have no budget:
each only has to arrive within one period of the clock it enters, and has no hold requirement.

Under these budgets the read-back of run r70 timed every port of the views with positive slack, at both
corners. The smallest figures were:

=================================== ================================= =================================
slack                               ASAP7 (r70)                       IHP (r70)
=================================== ================================= =================================
input setup, slow                   +78.6 ps, ``iss_op[5]``           +0.6485 ns, ``iss_op[4]``
output setup, slow                  +245.2 ps, ``cmt_valid``          +1.1857 ns, ``cmt_valid``
input hold, fast                    +20.1 ps, ``ring_in_frame[12]``   +0.1233 ns, ``iss_imm[30]``
output hold, fast                   +41.3 ps, ``lsu_req_addr[30]``    +0.1504 ns, ``lsu_req_data[18]``
=================================== ================================= =================================

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in each clock
domain that they reset. Every output that offers or accepts a transfer falls as soon as its domain's reset
is asserted.

=================== =============================================================================================
reset               what it does alone
=================== =============================================================================================
``rst_n``           resets the whole core clock domain: operation register, pipeline, pending bits, credits,
                    outstanding-load table, return register and the multiply/divide unit. Outstanding loads and
                    multiply/divide operations are discarded without completion. After release the register file
                    is written with zero, and the first operation or load return is accepted at the 34th ``clk``
                    edge after ``rst_n`` rises; the interface document (Resets) gives the edges after a pulse
                    that spans no ``clk`` edge. A low pulse of any width resets the domain. Error capture and
                    the ring keep working
``ring_rst_n``      resets the ring node, the responder and the error capture registers. The ring outputs go idle
                    and an access in progress is lost. The core keeps running. It must be held low for four
                    periods of the slower clock (40 ns on ASAP7, 200 ns on IHP) with both clocks running
=================== =============================================================================================

``rst_n`` must also reset the issue block, the load-store unit and the commit block of the same core. A
reset of the slice alone would leave them with credits, tags and loads that the slice has discarded. The
alarm, syndrome and counters survive a core reset and are cleared only over the ring.

Register ring
-------------

The error capture registers are read and written over a ring of nodes on ``ring_clk``. Each frame passes one
node per ``ring_clk`` cycle from ``ring_in_*`` to ``ring_out_*``. The frame format and register map are in
the interface document.

``ring_node_id[3:0]`` is a static strap. Each node on a ring must have its own number, which the chip ties
to constants, and register ID reads it back. The four ASAP7 slices of the ADAS SoC therefore need four
numbers, and the two IHP slices two. Both clock domains read the strap as a static value, so it must not
change in operation.

The ring master must keep at most one access outstanding on the whole ring. It sends the next request
only after the response to the previous one has returned, or after a ring reset. A second request to a node
that is still busy is dropped without a response.

Scan
----

Every flip-flop except the synchronizer stages is a scan flip-flop, in eight chains stitched by location.
Chains 0 to 6 are on ``clk``, chain 7 on ``ring_clk``. The chain order is in the netlist. ASAP7's scan
flip-flops have an inverted output only, so values may be inverted along a chain.

=================== ===================================== =========================================
mode                ``scan_mode``, ``scan_en``            clocks
=================== ===================================== =========================================
``func``            0, 0                                  ``clk`` and ``ring_clk`` at their rates
``shift``           1, 1                                  both at 10 ns (ASAP7) or 40 ns (IHP)
capture             1, 0                                  one edge of the chain's clock
=================== ===================================== =========================================

In ``scan_mode`` the reset synchronizers pass the reset pins straight through. ``scan_en`` is also the
test enable of every clock gate. Chain lengths (r70) are 679 flip-flops on chains 0 and 3, 680 on chains
1, 2, 4, 5 and 6 and 98 on chain 7, 4,856 in all, on both kits. Sign-off timed ``func`` and ``shift``;
capture was not timed.

Timing views
------------

=========== ================================ ================================
corner      ASAP7                            IHP
=========== ================================ ================================
slow        SS, 0.63 V, 100 C                slow, 1.08 V, 125 C
fast        FF, 0.77 V, 0 C                  fast, 1.32 V, -40 C
=========== ================================ ================================

The views are of mode ``func`` with ``scan_en`` left free, so scan data paths have arcs too. They were
written one corner a session, because with both corners loaded the fast view took the slow corner's
clock-to-output, and without a driving cell on the ports, which would otherwise add its delay to every
arc. Time the macro with its clocks propagated: with an ideal clock, OpenSTA takes the clock tree path out
of every arc. The views list ``VDD`` and ``VSS`` as input pins without timing. There is no view of mode
``shift``; use the netlist and parasitics with ``exu_<kit>.shift.sdc`` for it.

Keep-outs
---------

The abstract obstructs the whole outline on M1 to M9 (ASAP7) and on Metal1 to Metal5 and TopMetal1 (IHP),
and defines no halo. Only Pad (ASAP7) and TopMetal2 (IHP) may cross the block. Signals inside stay on M1
to M7 and Metal1 to Metal5.

Read-back
---------

``make handoff-check`` reads the hand-off of each kit in fresh sessions. OpenROAD reads the kit's
technology and cell LEFs and the macro's LEF, links ``tests/cases/handoff_top.v`` (a top with one macro
whose ports are the macro's), makes a floorplan 1.4 times the macro's size and places the macro. It
holds the abstract to the flow's floorplan report and settings: the outline, its 4:1 ratio, the origin,
each pin's edge, layer, slice and bit order, the supply straps on the supply layer across the core, and
nothing above it. Then OpenSTA reads the timing view of each corner in a session of its own with
``tests/cases/handoff_top.sdc``, which applies the budgets above from the specification, sign-off's port
load and the manifest's mean arrival, and fails on a port without a check or with negative slack.

What sign-off left open
-----------------------

Both macros passed sign-off in run r70: ``exu_asap7`` with setup met by +22.7 ps at SS and hold by
+10.7 ps at FF, ``exu_ihp`` with setup met by +0.019 ns at the slow corner with maximum RC and hold by
+0.055 ns at the fast corner. IHP's setup margin is small, and its worst paths are the E1 loop (an add
result bypassed into the next add across the die) and the multiply/divide unit's final add. Releases up
to 1.3 left ``exu_ihp`` open (release 1.3, run r61: -0.254 ns). ASAP7's worst path is the issue port
into the registered ``iss_ready``. Every check of sign-off passed on both
kits, but these were left unchecked:

- IHP density: the kit's density rules were not run, and the flow inserts no metal fill, so the chip's
  fill must cover the block and its density be checked at the chip.
- ASAP7 DRC ran the flow's deck on 36 of the die's 95 windows in run r70, and passed beyond the kit's
  stock markers (25,674 markers in 18 rules that stock blocks also break).
- ASAP7 LVS traced metal and vias to the cells' pins. The kit has no LVS deck, so no device was extracted.
- Antennas on nets that cross the block's edge: the abstract has no antenna figures, so the chip's own
  check cannot see them. ASAP7 has no antenna rules.
- Current density in the grid and the signal wires is not judged.
- The capture mode of scan is not timed, and the timing views do not cover ``shift``.
