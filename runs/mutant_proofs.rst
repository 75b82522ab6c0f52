Surviving mutants and planted faults
====================================

Three mutants of the sign-off's mutant check survived every run up to r15, all in the multiply/divide
unit, and the README listed them as believed to be equivalent. Each was rebuilt from the sign-off's own
list (``mutants.csv``) in a copy of the RTL, with the mutation written as a text edit in
``tests/cases/mutants/``, and then either proved equivalent to the original ``exu_mdu`` or told apart by
the bench.

Mutants
-------

``u_mdu.u_trial.propagate_level[499]`` is bit 44 of level 0 (the index counts from level 0 at the top of
the flattened array), read as 1 in the level-1 propagate of bit 44. It is not equivalent. A carry that
bits 41 to 43 generate and propagate passes the killed bit 44, and when every bit above it propagates, the
trial subtraction carries out and sets a quotient bit. DIVU of ``0xc00_0000_0000`` by
``0x1800_0000_0000`` shows it at its last step. The corners run has a new case for it:

.. code-block:: text

   corners              0.97 s  BENCH FAIL divide_killed_carry: tag 42 (op 24 rd x27 rs1 x25 rs2 x26
                        imm 00000000) completed with MDU, the model expects OK

The other nine runs pass on that mutant, and all ten pass on the original RTL.

``u_mdu.u_range.propagate_level[381]`` (the level-1 propagate of bit 61) is cut where the level-2
propagate of bit 63 reads it. That only lowers the carry out, and the range check's carry out is never 1 in
a division with a nonzero divisor, because the remainder stays below the divisor magnitude. The miter of
the original ``exu_mdu`` against the mutated copy holds every output and every register equal, together
with that remainder bound and ``op_first`` only at count 0. After signal correspondence, ABC checks four
frames from a start of zeros and proves the rest by induction over two frames:

.. code-block:: text

   No output asserted in 4 frames.
   Networks are equivalent.  Time =     0.77 sec

``u_mdu.g_digit[0].middle`` read as 0 in the negative flag makes digit 0 of a pass read 111 as a negative
zero. It is equivalent. The first pass has bit 0 of its window at 0, so digit 0 reads 111 only in the
second and last pass of a product at 32-bit passes. The row of that digit then loses 2 and the round bit
of digit 1 adds 2, so the accumulator pair, the pending low bits and the digit-0 select differ in form,
but only the final add reads them before a start or a divide's preparation overwrites them. A divide
always passes through its preparation, which clears the accumulator and the pending bits, and the checks
and the injection points read only the product and the slot registers.

The proof has two parts. ``negative_zero_lemma`` shows that such a pass keeps the 96-bit total that the
final add reads, for any chained carry (ABC ``iprove``, UNSATISFIABLE). The step is a miter of the
original against the mutated ``exu_mdu`` whose multiplier passes (``mul_sum``, ``mul_carry``) are cut to
free inputs in both copies. Equal pass inputs are assumed to give equal outputs, and inputs that differ
only by the negative zero to give equal totals, which is the lemma. The miter holds every output and
every other register equal, with the operation count's invariants and the relation of the registers
that may differ (``tests/formal/negative_zero_step.sv``). After signal correspondence, ABC checks four
frames from a start of zeros and proves the rest by induction over two frames:

.. code-block:: text

   No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =    15.31 sec
   Networks are equivalent.  Time =   111.96 sec

The step is accepted only when the lemma is proved in the same run. It was seen to fail three ways:
without the lemma's assumption the miter is asserted in frame 3, without the invariant
``!op_busy || op_first`` the induction is undecided, and with the lemma left out
(``MUTANT_LEMMA=no``) the target reports that the step rests on a lemma not proved in that run. Each
gave ``NOT PROVED`` and a failing target. ``yosys-smtbmc`` with Yices on the same miter also reported
``Temporal induction successful`` (3 min 29 s); that run is not part of the target. The step is written
for 32-bit passes and stops at elaboration for any other ``MUL_PASS_WIDTH``.

======================== ============= ============================================= ==========
mutant                   module        result                                        time
======================== ============= ============================================= ==========
``u_mdu.u_trial``        ``exu_adder`` killed, corners run ``divide_killed_carry``   8 s bench
``u_mdu.u_range``        ``exu_adder`` proved equivalent                              29 s
``u_mdu.g_digit[0]``     ``exu_mdu``   proved equivalent (lemma and step)             249 + 153 s
======================== ============= ============================================= ==========

``make mutant-proofs`` runs the lemma, the ``u_range`` proof and the ``g_digit[0]`` step (about 7 minutes) and fails on any verdict
other than a proof, a time-out included. Run on the ``u_trial`` mutant instead
(``MUTANT_CASES=trial_propagate MUTANT_LEMMA=no``), it fails as it should, because the divider's registers
part three frames after a start of zeros:

.. code-block:: text

   Output 0 of miter ".../trial_propagate/miter" was asserted in frame 3. Time =   330.68 sec
   trial_propagate         NOT PROVED after 364 s

The proofs were run on the working copy of ``exu_mdu.sv`` while the injection ports of the multiply and
divide checks were being added to it, and the mutation edits match the text, not line numbers.

At pass width 16
----------------

With the MDU at width 16 (commit 2ca4fca), the two-cycle division step of commit 4fc5769, the final add of
commit 7458be1 and the owed load return, ``make function`` passes the ``mutants`` check on both levels with
three survivors in the draw of 30 over all modules and one in the 20 of control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 188 s
           note: survivor 22 (all): rtl/exu_adder.sv:27: u_mdu.u_range.propagate_level[381] stuck at 0
           note: survivor 23 (all): rtl/exu_mdu.sv:747: 'slot_valid && slot_divide' stuck at 1 in
                 'slot_valid && slot_divide && slot_phase == 2'd2', in the logic of u_mdu.group_residue
           note: survivor 24 (all): rtl/exu_mdu.sv:205: u_mdu.g_digit[0].middle stuck at 0 in
                 'middle && low_bit', in the logic of u_mdu.window_negative
           note: survivor 105 (control): rtl/exu_mdu.sv:132: u_mdu.op_advance stuck at 1 in
                 'op_advance && !op_last', in the logic of u_mdu.op_count

Before the second pair of ``divide_killed_carry``, a fifth survived on ``exu_asap7``:
``u_mdu.u_trial.propagate_level[180]`` stuck at 1, bit 15 of level 1 of the new 33-bit low trial adder,
read as 1 in the level-2 propagate. It passed all 11 runs. The new pair (0x80800 by 0x44000, both forms)
makes the last step kill a carry at bit 14 of that adder while the subtraction succeeds, so the wrong
carry shows in the remainder, and the mutant then fails the corners run:

.. code-block:: text

   corners              0.70 s  BENCH FAIL divide_killed_carry: tag 42 (op 24 rd x30 rs1 x25 rs2 x26
                        imm 00000000) completed with MDU, the model expects OK

``tests/cases/mutants/trial_propagate.toml`` now holds that mutant, since the 65-bit trial adder of the
first one is gone. The same pair also catches the mutant read at the other place where that node is read
(the level-2 propagate of bit 17), as a standalone test of the adder showed.

The ``u_range`` mutant is the one above. Its proof needed only the new register names in the miter (the
group copies, gathered in ``select_*`` and the ``*_group`` words, ``multiplicand_top``,
``dividend_next`` and ``carry_low``). With the two-cycle step it needs induction over four frames
instead of two, and then proves in 10 s. The ``u_trial`` case is still not proved, and its mutant
still fails ``divide_killed_carry``.

The digit-0 mutant is the one above, but its proof no longer applies. At width 16 digit 0 can read 111 in
the second, third and fourth pass, so the accumulator pairs of the two copies can differ in form while
later passes still read them, which breaks the step's invariant that they differ only after the last
pass. The lemma instantiates the pass at width 32 with the old shape of the select inputs. Both need
rewriting. The step would have to hold the total of the accumulator pair, the pending pair and the chain
equal in both copies, and the lemma would have to cover pass inputs that differ in form, not only in
digit 0. Until then ``make mutant-proofs`` ends on it:

.. code-block:: text

   negative_zero_lemma     NOT PROVED after 3 s
   range_propagate         equivalent, proved in 9 s
   digit_negative_zero     NOT PROVED after 0 s

The mutant passes all 11 bench runs and the MDU unit bench (11,327 results of random and corner
operands, with random write-back delays).

Survivor 23 is new. It lets phase 2 of a multiply overwrite group residues 0 and 2 with the divide's
sums. A multiply reads them only in that phase, so the mutant shows only when a multiply's check stage
stays in its last cycle for a second cycle because the result register is still full. In the slice the
check stage, the done stage and a first pass are never held, and survivor 105, which counts a held first
pass on, changes nothing else.
A copy of ``exu_mdu`` that prints every cycle in which one of them is held printed none over the 11 runs,
while results waited for their pass in 1,165 cycles. Under the write-back rule a result waits at most
four edges (behind an owed return), and the results of two operations are at least four edges apart,
except a multiply behind a divide, which is three apart and finds the divide's pass taken by r+3. The
mutant passes all 11 runs, so it stays a survivor of the top-level bench. The MDU unit bench, whose
write-back takes results late at random, catches it (``result residue 12, expected 9`` for a MUL, then
MDU errors on correct results), and survivor 105 with wrong results (a REM of random operands).

At commit ba15044, which keeps the quotient less one beside the quotient, sign-off of run r48 drew the same
four survivors on both levels, numbered 24, 25 and 26 in the draw of 30 and 105 in the control logic
(survivor 25's line is now ``rtl/exu_mdu.sv:765``), and ``make mutant-proofs`` on that commit ended as
before:

.. code-block:: text

   negative_zero_lemma     NOT PROVED after 2 s
   range_propagate         equivalent, proved in 8 s
   digit_negative_zero     NOT PROVED after 0 s

Digit-0 proof rewritten for 16-bit passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step no longer holds the accumulator pair, the pending pair and the chain equal. It holds their
total equal in both copies, in the forms that the slice reads: the resolved low bits (``resolved``), the
next pass's input total (``pass_sum_in`` plus ``pass_carry_in`` plus the chained carry, 68 bits) and the
final add (``high_sum``, ``low_top``). The chain joins the registers that may differ, a division must
find them written alike by its preparation, and ``first_group``, ``divide_group`` and the select copies
are held to follow ``op_first``, ``op_func`` and group 0. ``quotient_minus`` joins the registers that the
miter holds equal.

The cut passes are held by two proofs. ``negative_zero_lemma`` now instantiates the pass at width 16 with
the four group copies of the selects, and shows that a negative-zero digit 0 leaves the output total
unchanged in all three forms for any input. ``negative_zero_form`` shows that a pass on any input form
gives the same output total as a pass on the canonical form of the same input total (half of the total in
each word, its low bit as the chained carry), for any selects. The step's assumption follows from the two
by way of that canonical form: each copy's pass equals the pass on the shared canonical form, and the two
canonical passes differ only by the negative zero. All three files stop at elaboration for a pass width
other than 16. ``negative_zero_final`` copies the final add of ``exu_mdu``, so that the lemmas state the
total in the form that the final add reads.

``make mutant-proofs`` passes:

.. code-block:: text

   negative_zero_lemma     proved in 68 s
   negative_zero_form      equivalent, proved in 403 s
   range_propagate         equivalent, proved in 8 s
   digit_negative_zero     equivalent, proved in 133 s

The step reports ``No output asserted in 4 frames`` after 28.5 s and ``Networks are equivalent`` after
94.5 s. Run again in full on commit ea341c9, after the last edit of ``mutant.py``, the four cases proved in
73, 407, 9 and 146 s. The whole target takes about 10 minutes, most of it ABC's ``cec`` on the input forms.

Each new proof was seen to fail on a bad input. Without the total assumption, and with the old invariant
that the pairs differ only outside a running operation, the step's miter is asserted in frame 3. A
canonical form that drops the total's low bit fails ``cec`` at once (``Verification failed for at least
2 outputs``). Run with the lemmas left out, the step reports that it rests on lemmas not proved in that
run, and the ``u_trial`` mutant still fails:

.. code-block:: text

   digit_negative_zero     NOT PROVED, the step holds but rests on negative_zero_lemma and negative_zero_form, not proved in this run
   trial_propagate         NOT PROVED after 17 s (see .../trial_propagate/abc.log)

Two attempts did not work. One lemma over both changes at once (inputs of equal total in any form and
the negative zero) ran ABC's ``iprove`` for 15 minutes without a verdict. ABC's ``&acec`` reported the
input-form lemma as not equivalent, but its counterexample gives equal outputs in simulation of the RTL,
so ``&acec`` is not used.

What remains unproved is the step from the two proofs to the step's assumption, which is the argument
above and is not checked by a tool. ``negative_zero_final`` must follow the final add of ``exu_mdu``. If it
does not, the step fails, since it asserts the RTL's ``high_sum`` and ``low_top``.

Planted faults
--------------

The ``faults`` check of both levels now plants three design faults from ``tests/cases/faults/``, each of
which the bench must catch. On ``exu_asap7``, from a copy of the committed tree:

======================== ====================================================== ==================
patch                    fault                                                  first catch
======================== ====================================================== ==================
``add_carry_fold``       add check without the carry out of bit 63 or bit 31    workload run
``right_shift_out``      right-shift prediction without the shifted-out bits    workload run
``product_sign``         multiply check without the product's sign (R1)         workload run
======================== ====================================================== ==================

.. code-block:: text

   PASS  faults       3 of 3 items passed, 437 s

The clean copy passed all 14 bench items in the same run. The IHP configuration carries the same entries
and was not run.

After the change to the paths across the die
--------------------------------------------

``make function`` on commit 4af1f77 passes the ``mutants`` check on both levels with five survivors, three
in the draw of 30 over all modules and two in the 20 of control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 242 s
           note: survivor 24 (all): rtl/exu_adder.sv:27: u_mdu.u_range.propagate_level[381] stuck at 0
           note: survivor 27 (all): rtl/exu_mdu.sv:835: 'slot_valid && slot_divide' stuck at 1 in
                 'slot_valid && slot_divide && slot_phase == 2'd2', in the logic of u_mdu.group_residue
           note: survivor 28 (all): rtl/exu_mdu.sv:204: u_mdu.g_digit[0].middle stuck at 0 in
                 'middle && low_bit', in the logic of u_mdu.window_negative
           note: survivor 97 (control): rtl/exu_alu.sv:86: u_alu.d_valid stuck at 1 as the condition of
                 'if (d_valid) begin', in the logic of u_alu.g_control[1].rotate_copy_q
           note: survivor 108 (control): rtl/exu_mdu.sv:131: u_mdu.op_advance stuck at 1 in
                 'op_advance && !op_last', in the logic of u_mdu.op_count

Survivors 24, 27, 28 and 108 are the four above. ``make mutant-proofs`` on 4af1f77's ``exu_mdu`` proves
the digit-0 and ``u_range`` cases again (lemma 175 s, form 343 s, ``range_propagate`` 11 s,
``digit_negative_zero`` 98 s), with ``negative_zero_final`` rewritten to the final add's four sections.

Survivor 97 is new. Since ``e1_result_q`` loads at every edge, a group copy that also loads in an empty
slot changes the E1 result only in a cycle after which E2 is empty, and the next dispatch loads the copy
again. No reader takes such a result (specification, First result), so no test can see the mutant.
``tests/formal/copy_enable_miter.sv`` compares the ALU with the mutant copy of
``tests/cases/mutants/copy_enable.toml`` at its ports, the E1 result and its carries only while E2 holds
an operation and the E2 result always, with the stage valids as dispatch keeps them. ``make
mutant-proofs`` proves it by induction from a start of zeros in 5 s (``copy_enable  equivalent where
read``). With the E1 result compared in every cycle the same script finds a counterexample in its base
case, which is the failing input the check was seen on. That the slice reads the ALU's ports only where
the miter compares them is the specification's table of readers, not a tool's proof.

After r58 the ALU's function copies load at every edge from the operation register, gated by
``op_free`` (commit 49935cb, specification, First result), so survivor 97's line no longer exists. The
case is kept for the change itself: ``tests/cases/mutants/copy_enable.toml`` now turns the RTL back into
the slot form under ``d_valid``, and the miter drives the operation register as dispatch relates it to
the slot (an operation in the slot without a write-back pass is the register's and free; beside a pass
the register holds a multiply/divide operation or nothing free), as assumptions. ``make mutant-proofs``
proves the two forms equal where read in 12 s. With the second assumption left out the same script
finds a counterexample in its base case (an ALU operation free in the register beside a write-back
pass), which is the failing input the check was seen on. That dispatch keeps both assumptions rests on
``exu_dispatch`` (``op_free`` is ``dispatch_op`` unless the register holds a multiply/divide operation,
and ``mdu_result_take`` needs the slot not closed by a free operation of another kind) and on the
top-level bench, not on a proof.

At commit 6ed719a the division's zero test reads the divisor's group flags, registered as the operands
load. The ``u_range`` case's induction then came back undecided (``range_propagate NOT PROVED after 18 s``
in a run of ``make mutant-proofs`` on that RTL), since in an arbitrary starting state the flags need not
agree with ``operand_b``. ``tests/formal/range_propagate.sv`` now also asserts that they agree while
``op_first`` is set, which the preparation clears as it changes ``operand_b``; with it the case is proved
in 18 s.

Survivors 106 and 109
---------------------

At commits 6ed719a (run r61) and f3768ff two mutants of sign-off's mutant check survive the top-level bench, both in the
control of a unit:

.. code-block:: text

   106 (control): rtl/exu_mdu.sv:131: u_mdu.op_advance stuck at 1 in 'op_advance && !op_last', in the
                  logic of u_mdu.op_count
   109 (control): rtl/exu_alu.sv:113: u_alu.d_valid stuck at 1 as the condition of 'pass_copy_q <= d_wb;',
                  in the logic of u_alu.g_control[6].pass_copy_q

Neither can change a port of ``exu``, so no test can catch them, and ``make mutant-proofs`` now proves
both. Each mutant was also built in a copy of the RTL from its case file (``mutant.py rtl``) and passed all
12 bench runs, as in sign-off.

Survivor 109 lets the pass select of group 6 load in a cycle with an empty dispatch slot, where the RTL
holds it. It differs from the RTL only in the E1 result after such a cycle, which no reader takes
(specification, First result). ``tests/formal/pass_enable_miter.sv`` compares the ALU with the mutant
copy of ``tests/cases/mutants/pass_enable.toml`` as the ``copy_enable`` miter does, but without its
assumptions on the operation register, since the copies part only while ``d_valid`` is low. It is proved
by induction from a start of zeros in 22 s. With the E1 result and its carries compared in every cycle,
the same script finds a model in its base case.

Survivor 106 lets the operation count and ``op_first`` step in a cycle in which the operation stage does
not advance. While the unit is idle this only moves a count that the next start loads again. During an
operation the stage stops only in a first pass held behind a done stage that cannot move on
(specification, Multiply and divide), and the mutant would then skip that pass: a product loses its first
pass and a division its preparation. The MDU unit bench, whose write-back takes results late at random,
sees this (``result fffffffffffffffe error 1, expected fffffffffffffffc`` for a MULHSU, then a time
limit). In the slice a hold needs a result to wait in the result register for six edges without its pass
(five behind a division) while two more operations follow it, and dispatch lowers ``iss_ready`` for a
waiting result, so its pass follows within a few edges. A copy of ``exu_mdu`` that counted held first
passes and the longest wait printed no hold in any of the 12 runs, over 2,372 results and 1,156 first
passes that found the done stage full, and a longest wait of three edges (sustained run).

The proof is in two parts:

- ``count_advance_hold`` takes the whole slice in functional mode (``scan_en`` and ``scan_mode`` low) with
  every other input free, asserts that ``u_mdu`` never holds a first pass, and proves it with ABC's
  ``pdr``. The flip-flops start at any value, and ``rst_n`` is held low for the first four edges, after
  which the property is checked. Only the property's cone is kept (195 flip-flops of dispatch, the load
  table and return register, and the unit's control), and the keep attributes are dropped first so that
  the clean-up can remove the rest. ``ring_clk`` is tied to ``clk``. Nothing on the ring side is in the
  cone, since the error capture unit reaches the multiply/divide unit only through the injection arm
  bits, which feed the check residue and not the control.
- ``count_advance`` is the miter of ``exu_mdu`` against the mutant. It assumes the lemma's property of the
  original copy, holds every output and register equal, and holds the count and ``op_first`` equal while
  the unit is busy. No register of the two copies matches without the assumption, so it is taken into
  the signal correspondence itself (``scorr -c``), after which the miter reduces to a constant and
  ``dprove`` reports ``UNSATISFIABLE``. The step is accepted only when the lemma is proved in the same run.

The step's only assumption is the lemma's property, proved in the same run. The lemma assumes the
functional mode and a core reset after power-up, which the specification requires before any operation. A
power-up without it is outside the specification, and without the reset the lemma is asserted in frame 4.

Each part was seen to fail on a bad input:

.. code-block:: text

   lemma, result take of u_mdu cut to a free input:   Output 0 of miter "cut" was asserted in frame 60.
   step, count stepping by two (a wrong mutant):     Output 0 of miter ".../miter" was asserted in frame 2.
   step, MUTANT_LEMMA=no:                            count_advance NOT PROVED, the step holds but rests on
                                                     count_advance_hold, not proved in this run

The first is the unit bench's environment, where the hold is reachable. Without its assumption the step
came to no verdict (``dprove`` for 600 s, and ``bmc3`` did not finish frame 3 in 600 s), which the target
reports as not proved.

``tests/formal/run.sh`` now takes every case from ``MUTANT_CASES``, the ALU's included, and treats a case
by the module that its case file names. It runs a lemma only when a chosen case rests on it, and
``MUTANT_LEMMA=no`` leaves out every lemma. The default list holds the five equivalent cases. On commit
98e3288, whose RTL is that of f3768ff, the new cases alone
(``MUTANT_CASES="count_advance pass_enable copy_enable"``) gave:

.. code-block:: text

   count_advance_hold      proved in 12 s
   count_advance           equivalent, proved in 42 s
   pass_enable             equivalent where read, proved in 22 s
   copy_enable             equivalent where read, proved in 17 s

The whole target, ``make mutant-proofs`` with the default list on the same commit, passes in 27 minutes
on a machine shared with a sign-off run (the input-form lemma took 860 s of its 900 s limit, against 403 s
before):

.. code-block:: text

   negative_zero_lemma     proved in 376 s
   negative_zero_form      equivalent, proved in 860 s
   count_advance_hold      proved in 9 s
   range_propagate         equivalent, proved in 19 s
   digit_negative_zero     equivalent, proved in 271 s
   count_advance           equivalent, proved in 49 s
   copy_enable             equivalent where read, proved in 14 s
   pass_enable             equivalent where read, proved in 23 s

======================== ============= ================================================ ==========
mutant                   module        result                                           time
======================== ============= ================================================ ==========
106, ``op_count``        ``exu_mdu``   proved equivalent at the slice's ports (lemma     12 + 42 s
                                       on ``exu``, step on ``exu_mdu``)
109, ``pass_copy_q``     ``exu_alu``   proved equivalent where the slice reads the ALU   22 s
======================== ============= ================================================ ==========

Two links are not checked by a tool. The slice reads the ALU only where the ``pass_enable`` miter
compares it, which rests on the specification's table of readers, as for ``copy_enable``. The two parts
of survivor 106 join because the unit's inputs in the slice stay the same in both copies for as long as
its outputs do, so the lemma's property of the original holds in the mutated slice too.

At commit 69c2b57, whose RTL is again that of 6ed719a, ``make mutant-proofs`` ran beside continuous
integration. The input-form lemma stopped at its limit of 900 s, so the target failed, and every other case
proved (count-advance lemma 9 s, ``range_propagate`` 20 s, ``count_advance`` 54 s, ``copy_enable`` 16 s,
``pass_enable`` 22 s). With a limit of 1,800 s (commit b090853), the cases that rest on that lemma were run
again alone (``MUTANT_CASES=digit_negative_zero``):

.. code-block:: text

   negative_zero_lemma     proved in 496 s
   negative_zero_form      equivalent, proved in 981 s
   digit_negative_zero     equivalent, proved in 333 s

The whole target has not been run in one piece at b090853.

At the RTL of 20f0839 and later (read-address copies, the quotient bit's two candidates), the digit-0
case first ended undecided after 31 s: its miter holds every register of ``exu_mdu`` equal in both copies
unless the case lists it, and the list lacked the two new candidate flip-flops, so induction started from
states where they differed. With them added to ``tests/formal/mutant.py``, ``make mutant-proofs`` ran in
one piece beside run r69 and proved every case:

.. code-block:: text

   negative_zero_lemma     proved in 158 s
   negative_zero_form      equivalent, proved in 317 s
   count_advance_hold      proved in 6 s
   range_propagate         equivalent, proved in 61 s
   digit_negative_zero     equivalent, proved in 97 s
   count_advance           equivalent, proved in 17 s
   copy_enable             equivalent where read, proved in 8 s
   pass_enable             equivalent where read, proved in 7 s


At the RTL of 9c7e12d (the reset fix, which changes no file of ``exu_mdu``), ``make mutant-proofs`` ran
in one piece beside run r70 on commit 0e45160 and proved every case again:

.. code-block:: text

   negative_zero_lemma     proved in 197 s
   negative_zero_form      equivalent, proved in 344 s
   count_advance_hold      proved in 5 s
   range_propagate         equivalent, proved in 69 s
   digit_negative_zero     equivalent, proved in 116 s
   count_advance           equivalent, proved in 18 s
   copy_enable             equivalent where read, proved in 8 s
   pass_enable             equivalent where read, proved in 10 s
