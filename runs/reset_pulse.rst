Reset pulse between two clock edges
===================================

Release 1.4's ``reset_sync`` drove the port gate from a pair of flip-flops cleared at once by the pin,
and every synchronous reset from a second pair that sampled the pin at rising edges. A low pulse on
``rst_n`` that spanned no ``clk`` edge cleared only the first pair. The transfer outputs fell and rose
again two edges later, while the slice kept its state, skipped the register-file initialization and,
since ``accept`` in ``exu_dispatch`` and ``exu_lsu`` took the ungated readies, took operations and
returns that the port had refused. An ADD offered through such a pulse was accepted at three edges
and completed three times.

Fix (commit 9c7e12d): a third pair, cleared at once by the pin and sampled on the clock, catches the
pulse. Its sampled stage lowers the synchronous reset for one edge when the pin stage saw the pin high,
and the port gate's second stage is released only with the synchronous reset. A reset that spans an
edge keeps release 1.4's timing; a pulse that spans no edge is released one edge later (interface,
Resets). The readies of issue and returns are gated in dispatch and the LSU, and their accepts take the
gated value. The core side of the ring reset drives no port and has no gate (``PORT_GATE`` 0). The
reset crossing entry of both sign-off configurations names the two last stages that gate the first
stages of the synchronizer.

Before choosing the structure, sign-off's crossings check ran on a netlist of two ``reset_sync``
instances synthesized alone for IHP. The form first tried, a first stage that fed itself and a gate
stage that fed the synchronous pair, failed it ("stage 1 of 2 must feed one flip-flop of its own clock
and nothing else"), as did a catch stage that synthesis merged with the gate's identical first stage.
The form in 9c7e12d keeps the two first stages apart (``keep``) and passed. That netlist and its
configuration were scratch files and are not in the tree.

Tests
-----

The core unit bench (commit 1d93d8a) drives four ``rst_n`` pulses into a stream of ADDs with two loads,
a store and a multiply or divide in flight: low from 0.50 to 0.90 ns, 0.05 to 0.30 ns and 1.50 to
1.80 ns after an edge, and across one edge. It checks the ports low from the fall, the initialization,
the edge of the first acceptance (35 after the rise, 34 across an edge), one completion for each
accepted operation and none for the discarded ones, and the credits back at four. On the RTL of release
1.4 it fails::

    FAIL 9307000: in core reset, edge 2 after rst_n rose: iss_ready 1, iss_wake_valid 0, lsu_req_valid 0, lsu_rsp_ready 0, cmt_valid 1
    FAIL 9318000: tag 3 completes 4 edges after acceptance, expected 6
    FAIL 9322000: completion of tag 3 not expected
    FAIL 9373000: rst_n low 0.50 to 0.90 ns after an edge: iss_ready high from edge 2 and lsu_rsp_ready from edge 5 after rst_n rose, expected 34
    UNIT FAIL

On 9c7e12d it passes, and the top-level bench, which is locked, passes unchanged (12 runs). The pulse
across one edge passes on both, since release 1.4 already handled it. A pulse with ``clk`` stopped is
not tested.

Run r70
-------

r70 is ``make signoff`` on a clean checkout of 9c7e12d, from 16:53 UTC, uninterrupted, with no stage
run by hand. Both levels read ``SIGNOFF PASS`` with ``--record`` in the same run, which no earlier
``make signoff`` had done. The own checks passed, and the hand-off of
r70 read back on both kits (``runs/r70/``).

==================== ========== ========== ==========
IHP stage            r68        r69        r70
==================== ========== ========== ==========
placed               +0.272     +0.272     +0.220
clock tree           -0.174     -0.174     -0.177
global route         -0.266     -0.266     -0.179
routed               -0.603     -0.603     -0.642
first ECO round      -0.071     -0.071     +0.001
second ECO round     not run    +0.051     +0.011
sign-off             -0.060     +0.062     +0.019
==================== ========== ========== ==========

The first ECO round added 37 cells and touched 97 nets (-0.642 to +0.001 ns by the flow's extraction),
the second touched 6 nets. IHP's worst sign-off path is the E1 loop
(``u_operand.g_select[2].b_e1_copy_q`` to ``u_alu.e1_result_q[43]``), ASAP7's the issue port
into ``u_dispatch.ready_q`` (``iss_op[5]``). The placed figures are those of ``runs/judge/placed.sh``
(``runs/r70/placed_classes.txt``); IHP placed at +0.220 ns, below the routing bar of +0.30 ns, and was
routed anyway.

================================ ================= ================= ================= =================
figure                           ASAP7 r69         ASAP7 r70         IHP r69           IHP r70
================================ ================= ================= ================= =================
setup at sign-off                +34.7 ps          +22.7 ps          +0.062 ns         +0.019 ns
hold at sign-off                 +10.2 ps          +10.7 ps          +0.047 ns         +0.055 ns
utilization at the floorplan     58.24%            58.83%            60.66%            60.58%
cells at synthesis               35,885            36,229            47,804            47,881
power at the workload            7.79 mW           7.87 mW           44.7 mW           45.0 mW
mutant survivors                 24, 27, 28, 106,  24, 27, 28        24, 27, 28, 106,  24, 27, 28
                                 109                                 109
================================ ================= ================= ================= =================

Not checked: a pulse with ``clk`` stopped; the metastable cases, in which the release moves by one edge,
rest on reasoning about the synchronizer and on no simulation; the ring reset's pulse catch is exercised
only by resets within its minimum width.

Two pulses in consecutive cycles
--------------------------------

After release 1.5, a top-level simulation at the ASAP7 rate with random traffic (not in the tree) drove
two ``rst_n`` pulses, each spanning no edge, one in the cycle before edge 198 and one in the cycle
before edge 199. The operation offered in the cycle before edge 232 was accepted at edge 232: edge 35
after the first pulse, and edge 34 after the second, one edge before the table of release 1.5 gave. The
cause is in ``reset_sync``: the catch term ``pulse_stage2 || !sync_stage2`` is high while the first
pulse's synchronous reset is low, so the second pulse's catch, seen at that same edge, is taken into the
first pulse's reset, and the domain resets once, at edge 3 of the first pulse, after both pulses have
ended. The ports fall at each fall of ``rst_n``, nothing is taken or lost, and the registers are
initialized after both pulses, so the design meets the requirements and only the documents were wrong.
The interface document (Resets) now says that such a second pulse joins the first and that the table's
edges then count from the first; the integration manual points to that table instead of repeating the
edge.

What was run for this: a simulation of ``reset_sync`` alone (commit 9c7e12d, Icarus Verilog) with the
two pulses, in which the synchronous reset was low from the second pulse's edge 1 to the first pulse's
edge 3 and the port gate rose at that same edge. It was a scratch file and is not in the tree. No
committed bench drives two pulses in consecutive cycles; the core unit bench drives single pulses only.
