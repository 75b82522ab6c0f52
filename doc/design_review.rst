Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second reading of the plan added R14 to R19, R20 and R21 record
later changes with the cases that called for them, and R22 a fault found in the frozen RTL. R23 to R28
come from a reading of the multiplier change that followed release 1.1, and R29 to R33 from a reading of
the change to the E1 loop and the paths across the die that followed release 1.2. R34 is a fault found in
release 1.4's RTL. Each row gives
the failing case, its severity, the fix taken into the specification, and the test or run that covers it.
Bench runs are named as the signoff bench names them (``test=corners`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The multiply check left out the product's sign: MULH of -1 by 1 gives an all-ones product of residue
       0 against a prediction of 14, so every negative signed product raised a false error.
     - serious
     - Compare ``|Phi| + |Plo| - sP`` with ``(|A| - sA)(|B| - sB)``, sP the sign of a signed product.
     - bench ``test=corners`` cases ``multiply_signs`` (-1 x 1, -2 x 3, -1 x -1 and the most negative
       number x -1 for every multiply form) and ``multiply_random_signs``, all with OK status
   * - R2
     - Right shifts and rotates were predicted with the left-shift equation: SRLI of 2 by 1 gives 1, the
       equation 4.
     - serious
     - ``2^k (|A| - |S|) + |F|`` with k the amount for left moves and 64 (or 32) minus it for right moves.
     - bench ``test=corners`` case ``shift_amounts``: every shift and rotate and their W forms at amounts
       0, 1, 2, 3, 4, 31, 32 and 63
   * - R3
     - Credits did not bound the outstanding-load table: an LSU that returns credits early lets a fifth
       load find the table full and lose its destination.
     - serious
     - A load needs a credit and a free table entry; ``iss_ready`` falls otherwise.
     - bench ``test=random +seed=3`` (``long_latency_loads``): load latency of 12 cycles or more, credits
       returned at once, six or more independent loads in a row
   * - R4
     - Multiply throughput was not held by any limit.
     - minor
     - Goals on ``bench_mul_pass_width`` and on its product with ``bench_mul_interval_cycles``.
     - bench ``test=workload`` figures and the sign-off goals
   * - R5
     - The multiply/divide band was far smaller than the unit it holds.
     - serious
     - Band shares of about 45% (MDU), 20% (execute), 30% (register file) and 5% (LSU), and a control
       column of about 17% of the length, set again from the first synthesis.
     - placement runs on both kits with per-band utilization (runs r02 to r06)
   * - R6
     - One-cycle residue trees behind the bypass mux needed 7.1 ns on IHP against 5.82 ns.
     - serious
     - Two-cycle trees with 16-bit group residues registered in the slices; status at edge 6.
     - slow-corner timing after placement on both kits (runs r05 and r06); the bench checks the status
       at 6 edges, 7 when held, in every run
   * - R7
     - Set-less-than and shifts crossed the block twice in one cycle on IHP.
     - serious
     - Their results come from a second execute stage; a dependent operation is held one cycle.
     - slow-corner timing after placement on both kits (runs r05 and r06); bench ``test=hazards`` case
       ``held_chains``
   * - R8
     - The locked cell ceiling is twice the plan.
     - minor
     - None: the ceiling guards against a runaway netlist; the count is held to the plan by
       ``MUL_PASS_WIDTH`` and reported.
     - cell counts at first synthesis in the run records and the README
   * - R9
     - A ready output reset synchronously stayed high to the next edge after an asynchronous reset, so one
       transfer was accepted and lost.
     - serious
     - Every ready and valid output is forced low by its domain's asynchronously asserted reset.
     - bench ``test=reset_core`` cases ``reset_with_issue_offered`` and ``reset_with_return_offered``,
       ``test=reset_ring`` case ``ring_reset_mid_access``
   * - R10
     - The ring node abandoned a handshake on core reset, and every later read returned the previous
       access's data.
     - serious
     - The node never abandons a request; the responder is reset by the ring reset only and answers with
       a core-in-reset result.
     - bench ``test=reset_core`` cases ``reset_during_ring_access``, ``reset_in_handshake`` and
       ``first_cycle_after_reset``
   * - R11
     - A core reset of the slice alone stranded its neighbours' credits and load tags.
     - serious
     - ``rst_n`` resets the whole core clock domain, neighbours included.
     - bench ``test=reset_core`` cases ``reset_with_issue_offered`` and ``traffic_after_resets``
   * - R12
     - A core reset cleared the alarm and syndrome.
     - minor
     - Error capture is reset by the ring reset only.
     - bench ``test=reset_core`` case ``evidence_after_reset``
   * - R13
     - Injection armed after a core reset hit an initialization write.
     - minor
     - Injection applies only to operation and write-back writes.
     - bench ``test=inject`` cases ``armed_in_reset`` and ``armed_after_reset``
   * - R14
     - A fault in the set-less-than comparator's second half wrote a wrong bit whose residue, generated
       from the same bit, agreed with it, so no check saw it.
     - serious
     - Predict the bit from the checked subtraction's carry out and the operand signs, compare it with the
       registered result in C, and store the predicted bit as the residue.
     - bench ``test=corners`` case ``compare_corners`` and ``test=hazards`` check results and status;
       the comparator fault itself has no injection point, so it rests on the mutants of the sign-off
       run
   * - R15
     - A reset synchronizer that asserts asynchronously drove synchronous resets, so flip-flops cleared at
       two different edges and a false error could reach error capture, which survives the core reset.
     - serious
     - ``reset_sync`` gives a second output, asserted and released on the clock, for every synchronous
       reset; the asynchronous one only forces the transfer outputs low.
     - specification (Clocks, resets and test); bench ``test=reset_core`` and ``test=reset_ring`` check that
       no error is recorded by a reset alone
   * - R16
     - With every clock gate enabled by ``scan_mode``, scan capture could not see a stuck register-file
       write enable.
     - serious
     - The clock gates' test enable is ``scan_en``, so capture uses the functional enables.
     - the floorplan check (``make flow-check``) traces every clock gate's test enable to ``scan_en`` in
       the placed netlist; the scan-capture test (``make scan-capture``) detects each of the 62 stuck-at
       faults on the 31 gates' functional enables in the final netlists of both kits, and detects none
       with the test enables wired to ``scan_mode``
   * - R17
     - A shift's result residues formed one cycle too late for the plan's table, which would push its
       status to edge 7 and onto the next operation's completion.
     - serious
     - Group residues of E2 results are formed in W, combined and compared in C; the port stays at edge 6.
     - bench: status at 6 edges for every shift and rotate in every run; slow-corner timing of the C stage
       after placement (runs r05 and r06)
   * - R18
     - Ring frames could collide: no ready and no rule on how many accesses are outstanding.
     - serious
     - One access outstanding on the whole ring; a second request for a busy node is dropped.
     - interface document (Ring access); bench ``test=ring``
   * - R19
     - The operand check regenerated the residue from the operand flip-flops, which hold stale data when
       the operand is bypassed, so a correct operation reported an error.
     - serious
     - Regenerate from the operand as used and compare with the producer's residue when bypassed; an
       injected register-file write flip is seen only by reads of the stored copy.
     - bench ``test=inject`` case ``write_injection_readers`` (bypassed reader clean, later stored-copy
       reader OPERAND); ``test=hazards`` cases ``bypass_distances`` and ``wake_edge_reader``
   * - R20
     - The product and division checks and the write-back comparison of multiply/divide results had no
       injection point, so a latent fault in them (a zero test stuck at pass) could not be found in service,
       which is what the error capture unit's injection is for.
     - minor
     - INJECT bits 7, 8 and 9 arm one-shot flips by the existing mask: of the product check's and the
       division check's residue before the unit's zero test, and of the unit's residue as the write-back
       pass compares it in C, the stored copy unflipped. Every nonzero mask reports MDU.
     - bench ``test=inject`` cases ``product_check_injection``, ``division_check_injection``,
       ``write_back_comparison_injection``, ``multiply_divide_mask_bits``, ``multiply_divide_zero_mask`` and
       ``multiply_divide_points_together`` (status, syndrome, counters and alarm against the model);
       ``test=ring`` (INJECT bits); the unit benches of the MDU and the ring
   * - R21
     - The ALU's result controls (adder inversion, sum, word sum, logic, pass and rotate selects) came
       from one flip-flop each and crossed all 64 slices. On IHP the routed layout of run r15 missed setup
       by 0.749 ns at the slow corner on 186 endpoints of the E1 loop, and the distribution of the adder's
       inversion to 64 bits took 1.07 ns of buffers.
     - serious
     - One registered copy of each control for every 16-bit group, kept apart through synthesis and fixed
       in the execute band at the group's middle slice, as the bypass selects are.
     - every bench run (ALU results against the model); the floorplan check (copies in their slices);
       slow-corner setup at sign-off
   * - R22
     - A load return has no bounded wait for the write port. A multiply/divide result goes first, and a
       stream of back-to-back multiplies loads a new result at the edge of every bubble that ``iss_ready``
       leaves for the return, so the return waits until the stream ends: 74 edges behind 40 multiplies.
       An operation that reads the load's destination cannot be issued meanwhile.
     - serious
     - Release 1.1 states the wait, and the issue block bounds it by ending a multiply stream. Since the
       multiplier change a return that has lost a bubble to a multiply/divide result is owed the next one,
       and no multiply/divide pass goes before it, so it waits for at most one such pass.
     - bench ``test=sustained`` case ``load_return_under_multiplies`` (the return's pass at the edge that the
       rule gives, at most one multiply/divide pass before it); every run compares ``iss_ready`` and the
       passes with the model in every cycle
   * - R23
     - Folding a negation into the final add of a carry-save pair is off by one: for MULH of -1 by 0 the
       sum and carry are 0, and ``~S + ~C + 1`` gives all ones, so -1 is written for 0. MULH of -2^32 by
       2^32 gives -2 for -1, and with the low half also in carry-save form MUL of -1 by 1 gives -2.
     - serious
     - A multiply's sign stays in its Booth rows, so the accumulator holds the signed product and the
       final adder only adds. Inverted input with carry-in is used only for one binary operand: the
       dividend at the preparation, the remainder in the final add (no carry-save partner) and the
       quotient in its own prefix adder, never an increment after an add.
     - bench ``test=corners`` case ``negation_corners``: MULH -1 x 0, MULH -2^32 x 2^32, MUL -1 x 1,
       MULHSU with a zero magnitude, and DIV and REM with a negative result whose low bits are zero
       (-2^32 / 1, -2^32 / -1, 2^63 patterns, word forms), each against a typed value and the model
   * - R24
     - Pass widths that differ by level are not one RTL: two independent MULs back to back complete 2
       cycles apart on one macro and 4 on the other, with different accumulator widths and digit counts,
       while both kits are signed off from the same RTL.
     - serious
     - ``MUL_PASS_WIDTH`` is 16 on both levels, one constant in ``exu_pkg``.
     - bench figures ``mul_pass_width`` 16 and ``mul_interval_cycles`` 4 on both levels, held by the
       sign-off goals of both
   * - R25
     - A per-level define with a default would check one level at the wrong width: the bench, mutants and
       equivalence of that level would elaborate at the default, and equivalence against its netlist
       would fail at sign-off.
     - serious
     - No define. The width is one constant (R24).
     - equivalence and the gate-level bench in the sign-off of both levels
   * - R26
     - A pass register between the whole reduction and the accumulator halves throughput, because the
       11 terms include the accumulator's sum and carry: each pass would take two cycles, and 8 x 16 =
       128 cycles exceed 64.
     - serious
     - A pass register, if placement needs one, follows the reduction of the digit rows alone (9 terms to
       2), and the accumulator's pair is added after it (4 terms to 2). Placement did not need one.
     - bench ``mul_interval_cycles`` 4 and the throughput goal on both levels
   * - R27
     - The row skew figures were those of a radix-2 array. Radix-4 rows are offset by 2 bits, so the 8 rows
       of a 16-bit pass span 14 bits (16 with the extra digit), and 30 at width 32.
     - minor
     - Figures corrected, and the map from accumulator bit to slice derived from them (specification,
       Floorplan).
     - the floorplan check of the MDU registers after routing
   * - R28
     - The outline was fixed before the RTL steps that change the cell area were decided. A pass register
       adds about 164 flip-flops on IHP, 1.7% of the cell area, so a fixed outline would end near 61%, and
       a larger ASAP7 netlist would outgrow its locked outline.
     - minor
     - The RTL steps are judged on provisional outlines at 58% and 60% of each step's netlist. At the new
       freeze both outlines are derived at 58% and 60% of the netlist's cell area at the floorplan and
       fixed as dimensions. An outline may shrink, never grow past its goal.
     - the floorplan check (utilization within one point) and the die goals
   * - R29
     - The carry-last select gives wrong upper halves for 32-bit forms, and no check sees it. ADDW of
       0x7FFF_FFFF and 1 must give 0xFFFF_FFFF_8000_0000: bits 63 to 32 copy sum bit 31, whose carry comes
       from bits 0 to 27, while every block carry from bit 32 up is 0. ADDW of 0x7000_0000 and 0 has the
       same block carries above bit 28 and must give 0 there. Sign extension adds a multiple of 15, so the
       residue check passes.
     - serious
     - Bits 32 to 63 select with the word control between their own block carry and the carry into bit
       28, and block 28 to 31 forms both word candidates. That carry's wire of about 0.9 mm on IHP is part
       of the E1 budget.
     - bench ``test=datapath`` cases ``word_carries`` (ADDW, SUBW and ADDIW with the carry into bit 31
       from the low bits, both signs, six upper halves, read back through the E1 and E2 bypasses),
       ``block_carries`` and ``compare_carries``; unit bench ``alu`` against its reference
   * - R30
     - Moving one combine level into E2 still leaves the shift residue write with two adds in W: r48's
       nine endpoints from ``w_out_residue_q`` to bit 66 of entries 23 to 31 form
       normal15(add15(rotate15(add15(\|A\|, ~\|S\|), k), \|F\|)) before the source multiplexer, the
       injection and the write.
     - serious
     - Every residue source reaches W with at most one end-around-carry add. rot_k(~\|S\|) + \|F\| is
       formed in E2, since rotation by 2^k is linear, and the add and subtract carry correction is folded
       into \|A\| in E2.
     - bench ``test=datapath`` cases ``shift_write_injection`` (every shift and rotate form with the
       register-file write injection armed) and ``shift_residues``; the planted faults
       ``add_carry_fold`` and ``right_shift_out``; placement and sign-off of the residue-write class
   * - R31
     - The plan's first option for the dividend negation is what the RTL already did. DIV of
       0x8000_0000_0000_0000 and of 0x8000_0000_0000_0001 gives magnitude bit 63 of 1 and 0, so that bit
       depends on bit 0, and the inverted input with carry-in was r48's -0.337 ns path.
     - serious
     - A zero flag for each lower 16-bit group of the dividend is registered as ``operand_a`` loads, and
       the preparation holds a 16-bit increment in each group whose carry in is an AND of flags. The
       division's latency does not change.
     - bench ``test=datapath`` case ``dividend_negation`` (most negative dividend, -2^16, -2^32, -2^48,
       dividends whose lowest non-zero group is each of the four, divisors -1, 1 and zero, word forms,
       operands from the E1 bypass); unit bench ``mdu``; placement of the division class
   * - R32
     - The routing bar rested on 0.19 ns, a figure net of the ECO. r48 read -0.223 ns placed, -0.932 ns at
       global routing, -0.937 ns routed and -0.409 ns after the ECO, and the ECO trials r49a and r49b on
       the same routed layout ended 0.2 to 0.37 ns worse. A placed +0.20 ns leaves 6 ps if r48's ECO
       repeats exactly.
     - serious
     - r48's loss is measured per endpoint and class. The bar for each class follows from it and is at
       least +0.30 ns placed on IHP. Detailed routing starts only when the global-route estimate after its
       repair is within 0.05 ns of met.
     - the run record "r48: IHP setup slack from placement to sign-off", and the stage figures of each
       routed run
   * - R33
     - Copies at 4-bit spacing throughout break the floorplan's one-point window: 216 added copies are
       about 17,600 um2 on IHP (1.7 points, to about 61.4% against 59 to 61%) and 0.9 point on ASAP7.
     - minor
     - Copies per 8 bits (72 more, about 5,900 um2 on IHP), per 4 only where placement shows a buffer. The
       sparse tree and the removed enable multiplexers give area back, and the outline stays fixed. Since
       run r67 datapath registers share tie cells in threes, which takes 2,332 ties (about 17,000 um2)
       off IHP's floorplan.
     - the floorplan check of utilization at the floorplan on both kits
   * - R34
     - A low pulse on ``rst_n`` between two ``clk`` edges cleared only the port gate of ``reset_sync``,
       whose synchronous reset samples the pin at edges. The slice ran on behind gated ports without
       initialization, and an ADD offered while the port showed ``iss_ready`` low was accepted at three
       edges and completed three times.
     - serious
     - A catch flip-flop cleared at once by the pin, sampled on the clock, lowers the synchronous reset
       for one edge, and the port gate is released with the synchronous reset. The issue and return
       accepts take the gated readies. A pulse that spans no edge is released one edge later.
     - unit bench ``core`` (four pulses in mid-traffic, three between two edges and one across an edge);
       sign-off's crossings check of the reset synchronizers
