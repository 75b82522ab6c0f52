Geranium-EXU specification
==========================

Geranium-EXU is the integer execution slice of an RV64 core with concurrent error detection. It takes one
decoded operation per cycle from the issue block, reads and writes its own 32-entry register file, sends
loads and stores to the load-store unit (LSU), and reports one completion with a check status for every
operation to the commit block. Every register holds 64 data bits and a 4-bit mod-15 residue. Arithmetic
results are checked by residue prediction and logic results by parity prediction, after *Concurrent
Error-Detecting Codes for Arithmetic Processors* (Lim, NASA Ames, 1979), sections IV to VI, adapted to
two's complement. The same RTL, top module ``exu``, is hardened as two flat macros: ``exu_asap7`` (ASAP7,
937.5 MHz) and ``exu_ihp`` (IHP SG13G2, 166.7 MHz). Ports, operation codes, status classes, ring registers
and the outcome wherever requests meet are given in the interface document (Geranium-EXU interface).

Units
-----

================ ==========================================================================================
unit             contents
================ ==========================================================================================
``exu_dispatch`` operation register, ``iss_ready`` and ``lsu_rsp_ready``, dispatch select, dependent-operation
                 hold, register-file initialization, pending-register bits, LSU credits
``exu_regfile``  entries 1 to 31 of 68 flip-flops, one clock gate per entry, two read ports, one write port
                 whose residue comes from one write copy per bank of eight entries
``exu_operand``  bypass network, operand and store-data flip-flops, operand residues and parities
``exu_alu``      adder, logic, shifter and rotator, comparator, 32-bit forms, address generation
``exu_mdu``      multiply/divide control, 128-bit accumulator, radix-2 divider, product and division checks
``exu_mdu_mul``  one pass of the 64 x ``MUL_PASS_WIDTH`` multiplier, radix-4 recoded rows in carry-save form
``exu_adder``    parallel-prefix adder of any width, for the MDU's carry-propagate adds
``exu_residue``  mod-15 generator, a carry-save tree with one end-around-carry add, any width
``exu_checker``  residue and parity prediction, comparison, status encoding
``exu_lsu``      request and return registers, outstanding-load table
``exu_errcap``   syndrome, counters, injection control, alarm
``exu_ring``     ring node on ``ring_clk``, four-phase handshake, responder on ``clk``
wrappers         ``clock_gate``, ``sync_2ff``, ``reset_sync``; the flow maps ``clock_gate`` to the kit's
                 integrated clock gate
================ ==========================================================================================

``MUL_PASS_WIDTH`` in ``exu_pkg`` sets the multiplier: 64/``MUL_PASS_WIDTH`` passes per 64 x 64 product. It
is 16, the width of the 64 x 16 array that the requirements describe, and the same for both kits, so both
macros take four passes and start a multiply every four cycles. Release 1.1 used 32, chosen at sizing for
the smaller error of the two cell-count estimates, and its IHP macro did not meet setup in the pass.

Pipeline
--------

Edge 0 is the ``clk`` edge at which ``iss_valid`` and ``iss_ready`` are both high. The operation is loaded
into the operation register at that edge and dispatched into the execute stages at edge 1.

====== ====== ===================================================================================
edge   stage  work in the cycle that ends at this edge
====== ====== ===================================================================================
1      D      register-file read into the operand flip-flops, bypass compare, write-through of the
              register being written, immediate, pending-register check
2      E1     bypass mux, adder, logic, first half of shifter and comparator, 16-bit group residues
              and parities of both operands as used, shifted-out bit masks
3      E2     shift, rotate and set-less-than results; group residues of the E1 result and their
              first combine; operand residues combined; adder carry correction and shift term
4      W      register-file write of data and residue; predictions and the E1 result's residue, each
              with one end-around-carry add; word residues of E2 results; operand checks
5      C      comparison of predicted and generated residues and parities; word residues of E2
              results combined in one add and compared; status
6             commit register: ``cmt_valid`` is high from edge 6 to edge 7
====== ====== ===================================================================================

Residue trees take two cycles: 16-bit group residues, or 32-bit word residues in one carry-save tree, are
formed and registered, then combined in the control column. The E1 result's word residues are combined in
W, so that W adds once before it writes (see Residue write). The E2 result's word residues are formed in
W and registered, so that C adds once before it compares. All ALU operations have the same
latency, so their completions never meet at the commit port.

Dispatch
^^^^^^^^

The operation register holds one operation. At each edge the dispatch slot goes to the operation in the
register if it can advance, else to a waiting write-back pass, else it stays empty. A multiply/divide
operation writes nothing and completes nothing in its own pass, so a waiting multiply/divide result also
takes the slot of a multiply/divide operation. The operation goes on to the unit, and the result is
written and completed as the pass of that slot. A load return never shares a slot. An operation cannot
advance while:

- it is held one cycle behind a set-less-than, shift or rotate whose result it reads (below)
- it is a multiply/divide operation and the multiply/divide unit cannot start it
- it is a load or store and no credit is left, or a load and the outstanding-load table is full.

The compares of the operation's sources with E1's destination, which the hold and the E1 bypass
selects take, are registered. Each is formed in the cycle before from the values that the operation
register and E1's destination will hold after the edge, so that the hold, and through it the take of a
multiply/divide result that every register of the unit waits for, starts from flip-flops.

``iss_ready`` is registered. The value loaded at edge n is computed in the cycle before it from the slice's
inputs and state. It is high when the operation register will be empty after edge n. When
the register will hold an operation, it is high only if that operation can advance at edge n+1 and no
write-back pass waits at edge n. A load return waits when it is in the return register after edge n, a
return accepted at edge n included. A multiply/divide result waits when it was already in the unit's result
register before edge n, its pass was not dispatched at edge n, and the operation in the register after edge
n is not a multiply/divide operation, whose slot the pass shares instead. A result loaded at edge r
therefore lowers ``iss_ready`` at edge r+1 at the earliest. With ``iss_ready`` low the register is empty
after the operation in it is dispatched, and the pass takes the next slot, so an ALU operation is never
delayed by a write-back. The edges that follow under sustained issue are given in the interface document
(Timing at the ports).

Bypass
^^^^^^

Add, subtract, logic and address results are bypassed from the E1 result register to an operation
dispatched one edge later. Every result is bypassed from the E2 result register to an operation dispatched
two edges later, and an operation dispatched three edges later takes the value being written through the
register file's write port in D. Set-less-than, shift and rotate results exist only from E2, so an
operation accepted at the edge where such a producer is dispatched, and reading its destination, is held
in the operation register for one cycle and dispatched two edges after the producer.

The bypass selects are decoded in D and registered once for every 8-bit group, so the multiplexer of each
byte has its own copy next to it (see Floorplan). An empty dispatch slot registers the selects of the
operand flip-flops, which hold their values, so the operands and the E1 result stay constant while the
slice is idle.

The residue travels with the data. An operand that was bypassed from E1 or E2 is checked against the
producer's residue as it was formed in the pipeline. An operand read from the register file, or taken
from the write port in D, is checked against the residue as stored (with any injected flip). x0 is never
bypassed and reads as zero with residue zero.

First result
^^^^^^^^^^^^

The adder forms the carry into every fourth bit in a sparse prefix tree, which takes the generate and
propagate terms of the 16 blocks of four bits through four Kogge-Stone levels. Each block forms the
results of its bits (sum, logic, rotate and pass terms) for both values of its incoming carry, and that
carry selects one of them in a single multiplexer in front of the E1 result flip-flop. A 32-bit add or
subtract copies sum bit 31 into bits 63 to 32, so those bits take the carry into bit 28 as their select
under the word control, and the block of bits 28 to 31 forms bit 31 for both values of that carry. The
carries out of bits 31 and 63, which the residue prediction, set-less-than and the address check read,
come exactly from the same tree.

The E1 result register has no enable and loads at every edge, so that no gate follows the carry select.

The ALU's function copies (invert, sum, logic, rotate and the high word's word sum) take their selects
from the operation register, gated by the register's dispatch conditions of D alone (valid, no hold, a
memory credit and a load-table entry free), and load at every edge. For an ALU or memory operation these
conditions are its dispatch, since only a multiply/divide operation also waits for the unit's ready, and a
write-back pass or a multiply/divide operation gives zero selects, as the slot does. So in every cycle that
dispatches an operation they equal the slot's selects, and the unit's ready prediction does not reach the
copies across the slices. In a cycle that leaves E1 empty they may take another operation's selects; no
reader takes E1's result after such a cycle. The pass select and the word copies are taken from the slot.
While E1 is empty it loads a value that no reader takes:

============================== ==========================================================================
reader                         when it takes the E1 result
============================== ==========================================================================
E2 result register             loads only while E2 holds an operation, which was in E1 at the edge before
second half of the rotator     feeds the E2 result register alone
E1 bypass                      its select is set in D only while E1 holds the producer
E1 group residues, parities    used in W and C only for an operation in W, and as an operand's reference
                               only under the E1 bypass select
============================== ==========================================================================

Write-back passes
^^^^^^^^^^^^^^^^^

Loads and multiply/divide operations complete at their write-back pass. A load return, held in the return
register, or a multiply/divide result waits for a free dispatch slot, or a multiply/divide result for the
slot of a multiply/divide operation. The pass is dispatched like an operation and goes through E1, E2, W
and C, so it is bypassed, written and completed like one, and it completes five edges after its dispatch
with the status of its operation. Its data travel in the store-data flip-flops and enter the E1 result
register, which leaves the operand flip-flops to an operation in the same slot. Load data are written with
a residue generated from them. A multiply/divide result is written with the residue that the unit formed
from its checked group residues (see Checks), and in C the residue regenerated from the data written is
compared with it. ``iss_wake_valid`` is high for the cycle after the dispatch edge.

When a load return and a multiply/divide result both wait, the multiply/divide result goes first, unless
the return is owed a slot. A return becomes owed when a multiply/divide result's pass is dispatched in a
slot without an operation while the return waits in the return register. An owed return is dispatched in
the next slot without an operation, and while it waits no multiply/divide result's pass is dispatched, not
even in the slot of a multiply/divide operation. A return therefore waits for at most one multiply/divide
write-back pass, however long a stream of back-to-back multiplies lasts. The return leaves the register at
its dispatch, and the next return starts without a debt.

Pending registers
^^^^^^^^^^^^^^^^^

A load or multiply/divide operation sets the pending bit of its destination (not x0) when it is dispatched.
The bit clears at the edge at which the issue block samples ``iss_wake_valid`` for it; with two writers
outstanding, the bit clears at the first wake-up. An operation that reads or writes a register that is
pending after the operation's acceptance edge, even if its bit clears while the operation waits in the
operation register, is executed as issued and completes with INTERFACE status. The
issue block must not send such an operation; the value it reads is then either the old or the new one.

Loads and stores
^^^^^^^^^^^^^^^^

The address is ``rs1`` plus the sign-extended immediate, formed in the E1 adder and checked as an addition.
The request leaves from registers loaded at dispatch plus three edges. A load or store takes a credit at
dispatch; a load also takes an entry of the four-entry outstanding-load table, which holds its tag,
destination and the status of its issue pass until its write-back pass is dispatched. A return is matched
by tag. Loads complete at the write-back pass; stores complete at edge 6 like ALU operations, after the
address and data checks.

Multiply and divide
^^^^^^^^^^^^^^^^^^^

The multiply/divide unit takes its operands, after the bypass, at the end of E1 and their residues one
cycle later. A multiply makes 64/``MUL_PASS_WIDTH`` radix-4 recoded passes through the 64 x
``MUL_PASS_WIDTH`` array, keeping the accumulator in carry-save form and adding the low bits of each pass
one pass later, then adds the 128-bit product, checks it and waits for its write-back pass. A new multiply
can start every 64/``MUL_PASS_WIDTH`` cycles while the previous one is checked and written. Division is
radix-2, one quotient bit every two cycles, 64 steps for every form, and the remainder is checked to be
smaller than the divisor in magnitude. Only one division is in progress at a time, and a multiply waits for
it. The issue-pass status of up to eight multiply/divide operations is kept from dispatch to their
write-back passes.

A pass reduces 11 terms in five 3:2 levels: the eight digit rows, the row of multiplier bit 0 in the first
pass (the accumulator's pair after it) and the constant that closes the last negative row. A multiply's
sign stays in its Booth rows, so the accumulator holds the signed product and the final carry-propagate
add of the done stage only adds. The adders are parallel-prefix adders written in the slices. A negation is
folded into an adder as inverted input with carry-in only where the operand is a single binary number: the
dividend at the preparation step, the remainder in the final add (inverted in the division's last cycle,
with a zero carry-save partner). The quotient is negated without a carry: the unit keeps the quotient less
one beside it, updated in the first cycle of each step from the bit that the step before shifted in, and
a negated quotient is its inverse. No negation follows an add. The
final add works in four sections of 20 bits. Each section is added for both carries in and selected by
the carry into it, which passes from section to section in one gate each, so the chain bit enters at the
first select.

The dividend's negation has no carry across the slices. When ``operand_a`` loads at the start, a flag
for each of the three low 16-bit groups records that the group is zero, taken from the value as loaded,
after the extension of a 32-bit form. At the preparation each group of the inverted dividend takes a
16-bit increment. Its carry in is set when the dividend is to be negated and every group below it is
zero, since only then are the inverted lower groups all ones. The top group's flag would have no reader
and is not kept. In the same way each group records, as the operands load, that its divisor bits are all
zeros and that they are all ones, and groups 1 and 3 that their dividend bits are 0x8000. The preparation's
division-by-zero and overflow tests take these flags, four to six of them, instead of a compare of 64 bits
across the slices; a division leaves both operands as loaded until its preparation.

Every control that the unit reads across the slices has one registered copy for each 16-bit group, fixed
at the group's middle slice: the Booth selects of each digit, the first-pass and multiplier-bit-0 flags,
the divide flag, the operand signs of a division, the quotient's sign, and the result's half and word selects. The operand signs are taken at the start, since the operands hold until the
preparation step. The dividend's and divisor's flags sit at the same slices as their groups' copies. The copies hold through an operation, so the operand, accumulator and low-half registers
select their data from them, and only the enables follow the stage's progress. The enables of
``operand_a`` and the accumulator pair are formed in each group from its own copies, and the advance,
which depends on the result being taken at the same edge, joins them in one gate.

A division step takes two cycles. The first adds the low 33 bits of the shifted remainder and the divisor
and keeps the sum in the accumulator's carry, and its carry out in a flip-flop of its own. It also forms
the quotient bit for both values of that carry from the high bits, which hold through the step, and keeps
the two in flip-flops. The second adds the high bits, and the low carry selects the quotient bit, which
selects the difference or the shifted remainder for the accumulator's sum. One 65-bit add and the 64-bit
select that it drives took more than a cycle on IHP with the unit's registers in their slices, and the
quotient bit taken from the second add's carry out still crossed the die after that add. The dividend's next bit is kept in a flip-flop of its own,
because the remainder takes it at its low end and the dividend register holds it at bit 63.

The unit has four stages, each holding one operation. An operation moves on at the end of its stage's last
cycle when the next stage is empty or is left at the same edge:

================= ======================================== ==========================================
stage             cycles                                   held while
================= ======================================== ==========================================
operation         64/``MUL_PASS_WIDTH`` passes, or 130     its first cycle, while the done stage holds
                  for a division (preparation, 64 steps    a result that cannot move on, because both
                  of two cycles and the last cycle)        use the accumulator
done              1, the final add                         the check stage is full and not left
check             2 for a multiply, 3 for a division       the result register is full and its pass is
                                                           not dispatched at the end of the last cycle
result register   until the pass is dispatched
================= ======================================== ==========================================

A multiply/divide operation in the operation register is dispatched at an edge when no multiply/divide
operation was dispatched at the edge before, fewer than eight have been dispatched without their pass
having left C, and the unit is ready in the cycle before the edge. The unit is ready when the operation
stage is empty or in its last cycle, or in the cycle before its last, except a first pass whose
accumulator is not surely free. The accumulator is surely free when the done stage is empty, the check
stage is empty, or the check stage is in its last cycle with the result register empty. For ``iss_ready``
the unit predicts in each cycle whether it will be ready in the next one. In the start cycle of an
operation it predicts not ready. Otherwise it predicts ready when the operation stage is empty or in one of its last three cycles,
with the same exception for a first pass. The prediction can be later than the readiness, and then an
operation waiting in the register is dispatched in a cycle in which ``iss_ready`` is low.

With the unit idle and the dispatch slot free when the result is ready, the write-back pass starts at the
edge below, counted from the acceptance at edge 0 of an operation that is not held. The unit loads the
operands at edge 2.

=========== ================================ ================================
operation   write-back pass starts at edge   completes from edge
=========== ================================ ================================
multiply    6 + 64/``MUL_PASS_WIDTH``        11 + 64/``MUL_PASS_WIDTH``
divide      137                              142
=========== ================================ ================================

At the width of 16 a multiply's pass starts at edge 10 and it completes from edge 15.

Register-file initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register-file flip-flops have no reset. After a core reset the dispatch unit writes zero data and
residue zero to x1 to x31, one per cycle through the write port, then raises ``iss_ready`` and
``lsu_rsp_ready``. Initialization writes never take an injected flip.

Checks
------

Residues
^^^^^^^^

All values are handled as 64-bit patterns. ``|X|`` is the residue of pattern X modulo 15, in canonical form
0 to 14. Because 15 = 2^4 - 1, ``|X|`` is the mod-15 sum of the 16 nibbles of X (Lim, section IV). It is
formed by a carry-save tree of nibbles, in which a carry of weight 2 re-enters as a left rotation, and one
4-bit end-around-carry add of the last two terms. The sum is 0 only for X = 0 and 15 for any other multiple
of 15, so results are normalized before they are stored or compared. Three facts adapt the equations to two's complement:

- 2^64 and 2^32 are both 1 modulo 15, so a carry out of bit 63 (or bit 31) counts as 1, and a negative
  pattern equals its signed value plus 1 modulo 15 (value = ``|X|`` - s, with s the sign bit)
- sign extension from 32 bits adds (2^32 - 1) 2^32, a multiple of 15, so a W result and its 32-bit pattern
  have the same residue, and so do a 32-bit operand and its extension
- multiplying a residue by 2^k modulo 15 rotates its four bits left by k mod 4.

A stored residue of 15 never matches, so it is reported as an operand error.

Equations
^^^^^^^^^

A and B are the operands as used (after the bypass and the immediate), co the carry out of bit 63 of the
adder, co32 the carry out of bit 31. Low-word residues ``|X|32`` are those of bits 31:0.

============================ ==================================================== =================
operation                    prediction, modulo 15                                stored residue
============================ ==================================================== =================
ADD, address                 ``|A| + |B| - co``                                   predicted
SUB                          ``|A| - |B| + 1 - co`` (A + not B + 1)               predicted
ADDW, SUBW                   the same on ``|A|32``, ``|B|32`` with co32           predicted
SLL, SRL, SRA, ROL, ROR      ``2^k (|A| - |S|) + |F|``                            predicted
the same, W forms            ``2^k (|A|32 - |S|) + |F|`` on the low word          predicted
SLT, SLTU                    subtraction check as SUB on the difference;          predicted bit
                             result bit predicted as ``not co`` (SLTU) or
                             ``sA`` when the signs differ, else ``not co`` (SLT)
AND, OR, XOR                 parity: P(A^B) = P(A)^P(B),                          generated
                             P(A|B) = P(A)^P(B)^P(A&B),
                             P(A&B) = P(A)^P(B)^P(A|B)
multiply                     ``|Phi| + |Plo| - sP`` against                       the unit's
                             ``(|A| - sA)(|B| - sB)``
divide, remainder            ``|N| - sN`` against                                 the unit's
                             ``(|D| - sD)(|Q| - sQ) + (|R| - sR) - ovf``
load data                    none                                                 generated
============================ ==================================================== =================

Shifts and rotates: k is the shift amount for left moves and 64 minus it for right moves (32 minus it for
the W forms), S is the pattern of the bits shifted out, left in their original places, and F is the fill in
its final places (the sign ones of SRA and SRAW, zero otherwise). Rotates have S and F zero. The amount is
B[5:0], or B[4:0] for W forms.

Set-less-than: the result bit is formed by a comparator that is separate from the adder. Its predicted
value comes from the adder's checked carry out and the operand signs, and is compared with the registered
result in C. The predicted bit is stored as the residue, so a comparator fault that passes C unseen cannot
happen, and a wrong bit is also caught at every later read.

Logic operations: the parity of the other function (A&B for OR, A|B for AND) is formed by gates of the
checker, separate from the ALU.

Multiply: P is the full 128-bit product as computed, signed x signed for MULH and MULW, signed x unsigned
for MULHSU and unsigned for MUL and MULHU. sA and sB are the signs of operands treated as signed (bit 63,
or bit 31 of a W operand), sP is bit 127 of a signed product; a negative 128-bit pattern equals its value
plus 2^128, which is 1 modulo 15. W forms use the low-word operand residues.

Divide and remainder: N dividend, D divisor, Q and R quotient and remainder as the divider formed them, s
the signs for signed forms, ovf 1 only for signed overflow (the most negative dividend divided by -1, a
2^64 or 2^32 term). Division by zero (Q all ones, R = N) satisfies the equation unchanged. A quotient bit
lost in a step leaves the equation true with a remainder that is too large, so the remainder is also
checked, by an adder of its own, to be smaller than the divisor in magnitude (except for division by
zero).

Multiply/divide results: the unit checks the 32-bit group residues of the full product, or of quotient and
remainder, and adds up the groups of the selected double word or word into the result residue, apart from
the selection of the result data. That residue is stored with the result. The write-back pass regenerates
the residue of the data it writes and compares the two in C, so a fault in the selection, the sign
extension of a W form or the pass itself is reported as MDU, and a later reader of the register also fails
its operand check.

Residue write
^^^^^^^^^^^^^

Every residue that W writes reaches it as two registered terms, and W adds them in one end-around-carry
add before the normalization, the injection flip and the write. E2 forms the terms as below. The two word
residues of a generated residue (logic result, load data) are registered apart from the terms of a
predicted one, straight from their trees, and W selects between the two sums by a flag registered with
them: the select moves from E2 across the register, so the value written is the same. The shift
term uses the fact that a rotation by k is linear modulo 15, so 2^k (``|A|`` - ``|S|``) + ``|F|`` is
2^k ``|A|`` plus a term that does not depend on A.

=========================== ================================= ========================================
residue                     first term (E2)                   second term (E2)
=========================== ================================= ========================================
ADD, address, W forms       ``|A|`` - co                      ``|B|``, for an address the immediate's
SUB, set-less-than check    ``|A|`` + 1 - co                  not ``|B|``
shift, rotate               2^k ``|A|``                       2^k (not ``|S|``) + ``|F|``
set-less-than result        predicted bit                     zero
logic result, load data     residue of bits 31:0              residue of bits 63:32
multiply/divide write-back  the unit's residue, selected in W
=========================== ================================= ========================================

The address residue sent to the LSU and the predictions compared in C take the same forms, so they keep
the stage and value of a single prediction in W. The adder's carry out, co (co32 for W forms), is
registered at the end of E1 and is folded into the first term in E2.

The register file's residue bits are written from four write copies, one per bank of eight entries
(entries 1 to 7, 8 to 15, 16 to 23 and 24 to 31). Each copy holds the two terms of a predicted
residue (``term_a_q`` and ``term_b_q``), the first result's two word residues (``low_q`` and
``high_q``) and the select between their sums (``generated_q``), 17 flip-flops without enable, and
drives only its bank's residue flip-flops through its own adds, normalization, write-back select, flip
and initialization zero. The registers behind that
select, the flip and the zero (the unit's write-back residue, the injection mask and arm bits, the
operation fields and the initialization flag) stay single, because they pass only a few gates of
decode before the banks. A fifth form of the same sum, from the checker's own registers, gives the
residue for the write-through in D, the bypass and the comparisons, so a fault in one write copy is
caught at the next read of that bank. Every copy is given the same terms in E2 and takes the same flip,
so each bank stores exactly the residue that the write-through in D passes on.

Operand check
^^^^^^^^^^^^^

Every register operand that an operation reads (``rs1`` always, ``rs2`` as the interface document says) is
checked: the residue regenerated from the value used is compared with the reference residue, which is the
stored one or, for a bypassed operand, the producer's. The immediate and write-back data have no stored
residue and are not checked. Store data leave with the reference residue and the address with its predicted
residue.

Status
^^^^^^

Each operation's checks are combined in C into one status class, with the priority ILLEGAL, INTERFACE,
OPERAND, MDU, ALU. A load's completion carries the status of its issue pass (interface, operand and
address checks). A multiply/divide completion carries its issue pass's interface and operand status, the
unit's own checks and the write-back comparison.

Injection
^^^^^^^^^

The INJECT register arms one-shot flips of residue bits by its 4-bit mask, so that every comparator's
detection path can be tested in service:

=============== ============================================================================================
point           effect
=============== ============================================================================================
register-file   the residue of the next register-file write by an operation or write-back pass (x1 to x31,
write           never an initialization write) is stored flipped; the next read of the stored copy fails
                its operand check, while a reader bypassed from E1 or E2 is checked against the unflipped
                residue and passes
predicted       the predicted residue of the next ADD, SUB, shift, rotate, set-less-than, ALU W form, load
residue         or store is flipped, in the comparison (ALU status) and wherever it is stored or sent
                (register file, ``lsu_req_addr_res``, the residue bypassed to later readers); a set-less-than
                then stores its predicted bit XOR the mask. Logic and multiply/divide operations and the
                write-back passes leave it armed
load residue    the residue generated for the next load write-back pass (x0 included, where the flip is
                lost) is flipped as it is formed, so every later reader fails its operand check, bypassed or
                not
product check   the check residue of the next multiply (the difference of the two sides of the product
                check, zero when it passes) is flipped before the unit tests it for zero, so the multiply
                completes with MDU. Its result and the residue written with it are unchanged. Divides leave
                it armed
division check  the same for the division check of the next divide or remainder. The remainder range check
                is not affected, and multiplies leave it armed
write-back      the unit's residue is flipped as it enters the comparison in C of the next multiply/divide
comparison      write-back pass (x0 included), so the pass completes with MDU. The register is written with
                the unit's residue, unflipped, so later readers pass. Load write-back passes leave it armed
=============== ============================================================================================

When several points fire on one register-file write, its residue is flipped once. The write-back comparison
point flips only the compared copy, so with the register-file write point on the same pass both take effect.
Each of the three multiply/divide points reports every nonzero mask, whatever the operands, and the product
and write-back points together on one multiply give one MDU completion. An arm bit that fires clears; a mask
of zero fires and clears without flipping anything. Injection takes effect from the edge at which the ring
write reaches the error capture unit, which the ports do not show, so a test arms it while the pipeline is
idle. The product and division points fire when the unit checks the result, a few cycles before its
write-back pass, so a core reset that discards the result in between leaves the arm bit clear without a
report.

Error capture
^^^^^^^^^^^^^

The error capture unit counts non-OK completions by class, keeps the first one's syndrome and drives
``err_alarm``. Its registers are read and written over the register ring (interface document, Ring
registers). It is reset by the ring reset only, so a core reset, the usual reaction to an alarm, keeps the
evidence.

Clocks, resets and test
-----------------------

``clk`` is the only fast clock. ``ring_clk`` is asynchronous to it and clocks only the ring node. The node
hands each access to the responder on ``clk`` over a four-phase request and acknowledge pair, each bit
through a ``sync_2ff``, with address, data and response held stable while their handshake bit is up. The
node never abandons a raised request, and the responder completes every handshake, also while the core is
in reset.

Each reset pin goes to a ``reset_sync`` in each domain it resets: ``rst_n`` on ``clk``, ``ring_rst_n`` on
``ring_clk`` and again on ``clk``. A ``reset_sync`` gives two outputs. The synchronous reset is asserted and
released on the clock through two flip-flops that sample the pin, and drives every synchronous reset, so that
all flip-flops of a domain clear at the same edge. A reset asserted close to an edge then cannot leave a
valid bit set beside a cleared operation code, which could otherwise report a false error into the error
capture unit. A low pulse between two edges escapes the pin's sampling, so it clears a catch flip-flop at
once, and its sampled copy lowers the synchronous reset for one edge. Every low pulse therefore resets
the whole domain, with the release edges given in the interface document (Resets). The port gate is a pair of
flip-flops cleared at once by the pin and released at the edge at which the synchronous reset is released,
never before it. It forces the transfer outputs low, and the accepts of issue and returns take the gated
readies, so no transfer is taken while the port shows its ready low. The core side of the ring reset drives
no transfer port and has no gate.

====================== =====================================================================================
reset                  effect
====================== =====================================================================================
``rst_n``              whole core domain, the issue block, LSU and commit block with it: operation register,
                       pipeline, pending bits, credits (back to four), outstanding-load table, return
                       register and the multiply/divide unit are cleared, then the register file is
                       initialized. Error capture and the responder are not reset
``ring_rst_n``         ring node, responder and error capture: the ring outputs go idle, both sides of the
                       handshake return to idle, the registers clear; the core keeps running
====================== =====================================================================================

Full scan: every flip-flop except the stages of ``sync_2ff`` and ``reset_sync`` is a scan flip-flop, in eight
chains stitched by location: chains 0 to 6 on ``clk`` in equal lengths, chain 7 on ``ring_clk``. In
``scan_mode`` the ``reset_sync`` outputs follow their pins. The test enable of every clock gate is
``scan_en``, not ``scan_mode``: during capture the functional enables control the gates, so a stuck
register-file write enable is seen by scan test. Clock gates are the kit's integrated gates with test enable
(ASAP7 ``ICGx*``, IHP ``sg13g2_slgcp_1``).

Floorplan
---------

The slice sits between the issue block to the south and the LSU to the north; their widths give a 4:1
outline, long east-west. 64 bit slices run from bit 0 at the west to bit 63, then a control column at the
east end takes about 17% of the length. It holds dispatch, the residue columns of the register file, the
checker, error capture, the ring node and the commit flip-flops, so carries and residue trees run toward the
checker.

============== ========== =================================================================================
band (south    share of   contents
to north)      height
============== ========== =================================================================================
MDU            about 1/3  immediate flip-flops along the south edge, the unit's datapath registers in their
                          slices, multiplier array and divider between them
execute        about 20%  operand, store-data and result flip-flops, ALU, group residue trees
register file  about 40%  31 data flip-flops per slice, read multiplexers
LSU            about 5%   request and return flip-flops at the north edge
============== ========== =================================================================================

The shares follow the cell area of each band's units at the first synthesis of the width-16 RTL with
every unit kept whole (ASAP7 36%, 22%, 37% and 5%, IHP 31%, 20%, 43% and 6%, south to north).

Every datapath register (register file, operand, result, store data, LSU data and the MDU's) is placed by
the flow in its slice's band and in bit order, and fixed before global placement. The bypass and store
selects, and the ALU's result controls (adder inversion, sum, logic, pass, rotate and word selects), have
one copy for each 8-bit group, fixed in the execute band at the group's two middle slices (selects in
slice 8g+4, controls in slice 8g+3), so that no control of the E1 loop runs past its own eight bits. The
register file's residue write copies are fixed in the register-file band at slices 40 to 43, one bank to
a slice, between the roots of the result's two word residue trees, since E2 has less time left for the
wire to the residue columns than W. The two low bits of each read address, which select the first levels
of the read multiplexers, have one copy for each 16-bit group of data bits, fixed in the register-file
band at slice 16g+7; the residue bits and the higher address bits read with the operation register. The
MDU's copies, one for each 16-bit group, are fixed in its band at the middle slices of those groups.
Issue ports enter on the south edge and LSU ports on the north edge, each data bit over its slice, with
control fields at the east end beside the control column; commit, error and ring ports are on the east
edge, scan ports on the west.

========================================== ==========================================================
MDU register                               slice
========================================== ==========================================================
multiplicand and dividend (``operand_a``)  bit k in slice k
multiplier and divisor (``operand_b``)     bit k in slice k
accumulator sum and carry                  bit k in slice k, bits 64 to 66 in the first columns of
                                           the control column
low bits of a pass (``pending_*``)         bit k in slice k
product low half and quotient (``low``)    bit k in slice k
product                                    bits k and k + 64 in slice k
result                                     bit k in slice k
========================================== ==========================================================

The accumulator's map follows from the rows' skew. The radix-4 rows of a pass are offset by 2 bits, so
the eight digit rows of a 16-bit pass span 14 bits, and 16 with the doubled multiplicand and the extra
digit. The reduction column of weight i therefore reads multiplicand bits i-16 to i-1, centred on slice
i-8, and accumulator bit i, and it writes accumulator bit i-16, since the low 16 bits of each pass leave
to ``pending_*``. With accumulator bit k in slice k, the wire from column k+16 and the wire to column k
each run 8 slices.

The outline is fixed at RTL freeze from the cell area at the floorplan, which is the frozen netlist after
the scan swap and the tie cells. Each constant input gets its own tie, except that datapath registers share
one tie in threes, neighbours in their slice's stack (since run r67; on IHP every flip-flop has a reset pin, and
one tie for each took 35,000 um2). The core is that area over the utilization target, and the die adds the
margins and is four times as long as high. Rows and sites are rounded to whole numbers, and the die is then
fixed in the flow's settings as dimensions. An approved RTL change moves the utilization at the floorplan,
not the die, and a change of more than one point is reported. Cells that come after the floorplan (taps,
clock tree, port buffers, repair and hold buffers, antenna diodes) raise the routed utilization and are
reported by cause. The outline below is that of the width-16 RTL (run r46), within the die goals of the
limits. Release 1.1's outline, fixed at the first freeze, was 196.560 x 49.140 um and 2,162.160 x 540.540 um.

=============================== ======================== ==========================
item                            ASAP7                    IHP
=============================== ======================== ==========================
cell area at RTL freeze         4,906.6 um2              607,504.7 um2
utilization target              58%                      60%
margins (x, y)                  1.080, 1.080 um          7.680, 7.560 um
rows, sites                     167 of 0.270 um,         132 of 3.780 um,
                                3,460 of 0.054 um        4,252 of 0.480 um
core                            186.840 x 45.090 um      2,040.960 x 498.960 um
utilization at RTL freeze       58.2%                    59.7%
die                             189.000 x 47.250 um      2,056.320 x 514.080 um
die area (goal)                 8,930.3 um2 (9,700)      1,057,113 um2 (1,175,000)
slice pitch                     2.430 um                 26.400 um
=============================== ======================== ==========================

The plan put ``exu_asap7`` at about 46,000 cells. At width 16 the frozen RTL's first synthesis gives
33,025 logic cells (run r39), so its planned size is about 33,000 logic cells. ``exu_ihp`` gives 34,971
against its planned 34,000.

Budgets
-------

============================== ================ ================
item                           ASAP7            IHP
============================== ================ ================
core period, func              1.066 ns         5.998 ns
shift period (both clocks)     10 ns            40 ns
ring period, func              10 ns            50 ns
uncertainty hold / setup       10 / 30 ps       50 / 180 ps
issue and LSU port delay       427 ps (40%)     2.4 ns (40%)
commit and error port delay    533 ps (50%)     3.0 ns (50%)
ring and scan port delay       half the period  half the period
slow corner                    SS 0.63 V 100 C  slow 1.08 V 125 C
static IR drop per rail        2%               3%
SLVT share                     at most 25%      none
============================== ================ ================

Every port is registered at the boundary, so a port path holds one flip-flop and a buffer, and the budgets
above leave 60% and 50% of the period inside. The longest internal paths are the E1 loop (operand
flip-flop, bypass mux, 64-bit adder across the block, result flip-flop) and the multiplier pass. On ASAP7 the
period is about 33 fanout-of-4 delays at the slow corner (31 ps each in LVT); on IHP it is about 33 as well
(0.18 ns each), and the E1 loop also crosses 2 mm, about 0.8 ns of buffered wire. That is why residue trees
take two cycles and why shifts and set-less-than take two stages.
