Geranium-EXU interface
======================

This document gives everything that can be seen at the ports of ``exu`` and in its ring registers. The top
module is the same for both hard macros, ``exu_asap7`` and ``exu_ihp``. Cycle numbers count rising edges of
``clk`` from the edge at which an operation is accepted (edge 0). A signal that is "high from edge n" is the
output of a register loaded at edge n and is sampled by the receiving block at edge n+1.

Ports
-----

Bits are numbered from the west. Every data bus lies in ascending bit order, bit i over slice i.

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ====== ===================================================================
port           dir   width  function
============== ===== ====== ===================================================================
clk            in    1      core clock, 937.5 MHz (ASAP7) or 166.7 MHz (IHP)
rst_n          in    1      core reset, active low, asynchronous assertion
ring_clk       in    1      register ring clock, asynchronous to ``clk``
ring_rst_n     in    1      ring reset, active low, asynchronous assertion
scan_en        in    1      scan shift enable; also the test enable of every clock gate
scan_mode      in    1      test mode: reset synchronizers pass the reset pins straight through
scan_in        in    8      scan chain inputs, chain 0 to 7
scan_out       out   8      scan chain outputs; the RTL ties them low, the layout gives each chain's last stage
============== ===== ====== ===================================================================

Issue
^^^^^

============== ===== ====== ===================================================================
port           dir   width  function
============== ===== ====== ===================================================================
iss_valid      in    1      an operation is offered
iss_ready      out   1      registered; the operation is accepted at an edge where both are high
iss_op         in    6      operation code (table below)
iss_word       in    1      32-bit (W) form
iss_use_imm    in    1      operand B is the immediate instead of ``rs2``
iss_rs1        in    5      first source register
iss_rs2        in    5      second source register
iss_rd         in    5      destination register; x0 discards the result
iss_imm        in    32     immediate, sign-extended to 64 bits inside
iss_tag        in    6      returned with the completion
iss_wake_valid out   1      a load or multiply/divide result entered its write-back pass
iss_wake_rd    out   5      its destination register
============== ===== ====== ===================================================================

Load-store unit
^^^^^^^^^^^^^^^

================ ===== ====== =================================================================
port             dir   width  function
================ ===== ====== =================================================================
lsu_req_valid    out   1      request, one cycle per request, no ready (credit flow)
lsu_req_store    out   1      store (1) or load (0)
lsu_req_size     out   2      0 byte, 1 half-word, 2 word, 3 double-word
lsu_req_unsigned out   1      zero-extending load; zero for stores
lsu_req_tag      out   6      the operation's ``iss_tag``
lsu_req_addr     out   64     address, ``rs1`` plus the immediate
lsu_req_addr_res out   4      mod-15 residue of the address (predicted)
lsu_req_data     out   64     store data, all 64 bits of ``rs2`` whatever the size; zero for loads
lsu_req_data_res out   4      residue of the store data as stored with it; zero for loads
lsu_req_credit   in    1      one pulse returns one credit
lsu_rsp_valid    in    1      load return offered
lsu_rsp_ready    out   1      registered; the return is accepted at an edge where both are high
lsu_rsp_tag      in    6      tag of the load
lsu_rsp_data     in    64     load data, already extended to 64 bits
================ ===== ====== =================================================================

Commit and error
^^^^^^^^^^^^^^^^

============== ===== ====== ===================================================================
port           dir   width  function
============== ===== ====== ===================================================================
cmt_valid      out   1      one completion, one cycle; there is no ready
cmt_tag        out   6      tag of the completed operation
cmt_status     out   3      status class (table below)
err_alarm      out   1      level, set by a check failure unless masked, cleared over the ring
============== ===== ====== ===================================================================

Register ring
^^^^^^^^^^^^^

============== ===== ====== ===================================================================
port           dir   width  function
============== ===== ====== ===================================================================
ring_node_id   in    4      static strap, this node's number on the ring
ring_in_valid  in    1      a frame arrives from the previous node
ring_in_frame  in    48     the frame
ring_out_valid out   1      a frame leaves to the next node
ring_out_frame out   48     the frame
============== ===== ====== ===================================================================

Every port that offers or accepts a transfer (``iss_ready``, ``iss_wake_valid``, ``lsu_req_valid``,
``lsu_rsp_ready``, ``cmt_valid`` and ``ring_out_valid``) is forced low as soon as the reset of its clock
domain is asserted, without waiting for a clock edge. No port has a combinational path to another port.

Operation codes
---------------

``iss_op`` bits 5:4 select the group. Any code not listed, and ``iss_word`` set with an operation that has
no W form, is illegal.

====== ========= ====== ===========================================================================
code   name      W form operation (A from ``rs1``, B from ``rs2`` or the immediate)
====== ========= ====== ===========================================================================
0x00   ADD       yes    A + B
0x01   SUB       yes    A - B
0x02   SLL       yes    A shifted left by B[5:0] (W form: B[4:0])
0x03   SLT       no     1 if A < B as signed numbers, else 0
0x04   SLTU      no     1 if A < B as unsigned numbers, else 0
0x05   XOR       no     A ^ B
0x06   SRL       yes    A shifted right, zero fill
0x07   SRA       yes    A shifted right, sign fill
0x08   OR        no     A | B
0x09   AND       no     A & B
0x0a   ROL       yes    A rotated left
0x0b   ROR       yes    A rotated right
0x10   LB        no     load byte, address A + immediate
0x11   LH        no     load half-word
0x12   LW        no     load word
0x13   LD        no     load double-word
0x14   LBU       no     load byte, zero-extended
0x15   LHU       no     load half-word, zero-extended
0x16   LWU       no     load word, zero-extended
0x18   SB        no     store byte of ``rs2``, address A + immediate
0x19   SH        no     store half-word
0x1a   SW        no     store word
0x1b   SD        no     store double-word
0x20   MUL       yes    low 64 bits of A x B
0x21   MULH      no     high 64 bits, signed x signed
0x22   MULHSU    no     high 64 bits, signed A x unsigned B
0x23   MULHU     no     high 64 bits, unsigned
0x24   DIV       yes    signed quotient
0x25   DIVU      yes    unsigned quotient
0x26   REM       yes    signed remainder
0x27   REMU      yes    unsigned remainder
====== ========= ====== ===========================================================================

The results are those of RV64I, Zbb (rotates) and RV64M, including division by zero and signed overflow. A W
form works on the low 32 bits of its operands and sign-extends its 32-bit result. Loads and stores always
use the immediate as the offset and ignore ``iss_use_imm``; a store's data is ``rs2``. Operand reads: every
operation except an illegal one reads ``rs1``; ``rs2`` is read by stores and by ALU and multiply/divide
operations with ``iss_use_imm`` low. An operation writes ``rd`` unless it is a store, is illegal, or ``rd``
is x0. x0 reads as zero.

Status classes
--------------

Each accepted operation gets exactly one completion. When several classes apply, the first in the table is
reported.

====== =========== ===================================================================================
value  class       meaning
====== =========== ===================================================================================
5      ILLEGAL     not a defined operation; it has no other effect
4      INTERFACE   the operation read or wrote a register with a load or multiply/divide result
                   outstanding; it was executed as issued
1      OPERAND     a source register's data does not match its residue
3      MDU         the product or division check failed, or the data written by the write-back pass
                   do not match the residue that the unit formed for the result
2      ALU         a residue, parity or set-less-than check of the ALU or address adder failed
0      OK          no check failed
====== =========== ===================================================================================

Timing at the ports
-------------------

An offer on ``iss_valid`` or ``lsu_rsp_valid`` may be changed or withdrawn until it is accepted.

Issue and completion
^^^^^^^^^^^^^^^^^^^^

An operation accepted at edge 0 is dispatched at edge 1, or at edge 2 when held (below). ALU operations,
stores and illegal operations complete from edge 6 (7 when held): ``cmt_valid`` is high for the one cycle
from that edge. Loads and multiply/divide operations complete at their write-back pass: a pass that starts
at edge w raises ``iss_wake_valid`` from edge w and completes from edge w+5. Every write-back pass raises
``iss_wake_valid``, one with ``rd`` x0 included. With the multiply/divide unit idle and the dispatch slot
free when the result is ready, the pass of a multiply accepted at edge 0 and not held starts at edge
6 + 64/``MUL_PASS_WIDTH`` (10 at the width of 16), so it completes from edge 11 + 64/``MUL_PASS_WIDTH``
(15), and the pass of a division starts at edge 137 and completes from edge 142.

An operation accepted at edge a is held for one cycle when the operation dispatched at that same edge a is a
set-less-than, shift or rotate (SLT, SLTU, SLL, SRL, SRA, ROL, ROR and their W forms) whose destination, not
x0, the accepted operation reads. ``iss_ready`` is then low in the cycle after the acceptance. An accepted operation is never delayed by more
than this hold, except a load, store or multiply/divide operation, which is accepted whatever the state of
its resource and then waits in the operation register as listed below.

``iss_ready`` is low in the cycle after edge n when the operation register will not be free at edge n+1:

- during core reset and the 31 cycles of register-file initialization after it
- for the dependent-operation hold
- while an accepted multiply/divide operation waits in the operation register for the unit
- while an accepted load or store waits there for a credit, or a load for an outstanding-load table entry
- for one cycle when a write-back pass waits and the register holds an operation, to leave a bubble for
  the pass, except when a multiply/divide result waits behind a multiply/divide operation, whose slot the
  pass shares (specification, Dispatch)

With ``iss_valid`` high in every cycle and every operation able to advance, a waiting write-back pass
takes these edges. A multiply/divide result is ready at the edge that loads it into the unit's result
register, which is edge 5 + 64/``MUL_PASS_WIDTH`` for a multiply accepted at edge 0 with the unit idle and
not held.

=================================== ============ ================ =============== ==============
waiting pass and operations         ready from   ``iss_ready``    no acceptance   pass
accepted                            edge         low from edge    at edge         dispatched at
=================================== ============ ================ =============== ==============
multiply/divide result, other       r            r+1, one cycle   r+2             r+3
operations at r and r+1
multiply/divide result, a           r            never            none            r+1 or r+2, in
multiply/divide operation at r or                                                 that operation's
r+1                                                                               slot
load return, no multiply/divide     a, its       a, one cycle     a+1             a+2
result waiting                      acceptance
load return at a and multiply/      r and a      b-2 and b, one   b-1 and b+1     result b,
divide result ready at r, with                   cycle each                       return b+2
r-1 <= a <= r+2
=================================== ============ ================ =============== ==============

In the last row b is the smaller of a+2 and r+3, the bubble left for whichever of the two waited first.
Both wait there, the result takes it and the return becomes owed. ``iss_ready`` falls again at b, so the
return takes the next bubble, b+2, and a second multiply/divide result that waits by then goes at b+4.

The pass completes five edges after its dispatch, so a multiply accepted at edge 0 under a stream of other
operations completes from edge 13 + 64/``MUL_PASS_WIDTH``, two edges later than with the slot free. A
load return gives way to a waiting multiply/divide result once. After a multiply/divide result's pass has
taken a slot without an operation while the return waited, the return is owed the next such slot and no
multiply/divide pass is dispatched before it, so a return waits for at most one multiply/divide write-back
pass (specification, Write-back passes). Behind back-to-back multiplies at the width of 16 every slot
without a multiply or a result's pass is free, and a return is dispatched at most three edges after its
acceptance.

A dependent stream of ADD, SUB, AND, OR, XOR and address operations is accepted at one operation per cycle.
Of back-to-back independent multiplies, the second is accepted at the edge after the first and waits in the
operation register. From then on one is accepted every 64/``MUL_PASS_WIDTH`` cycles (4 at the width
of 16), and they complete at the same interval.

The request fields (``lsu_req_*`` other than ``lsu_req_valid``) hold the last request's values while
``lsu_req_valid`` is low. They are undefined from a core reset until the first request after it.
``ring_out_frame`` is undefined while ``ring_out_valid`` is low.

Loads and stores
^^^^^^^^^^^^^^^^

A load or store dispatched at edge d raises ``lsu_req_valid`` from edge d+3 (edge 4 after acceptance when
not held). It takes one credit. The slice starts with four credits after core reset; each ``lsu_req_credit``
pulse returns one and the count saturates at four. A load also takes one of the four entries of the
outstanding-load table until its write-back pass starts. Returns can come in any order. A return is accepted
into a one-entry return register when ``lsu_rsp_ready`` is high, and ``lsu_rsp_ready`` is low while that
register is full.

Ring access
^^^^^^^^^^^

Frames travel from ``ring_in`` to ``ring_out`` of each node, one ``ring_clk`` cycle per node. The ring master
keeps one access outstanding on the whole ring: it sends the next request frame only after the response to
the previous one has returned to it, or after a ring reset.

================ ======== ==================================================================================
bits             field    content
================ ======== ==================================================================================
47:44            node     destination node of a request; responding node of a response
43               response 0 request, 1 response
42               write    1 write, 0 read
41:40            result   response only: 0 done, 1 done while the core is in reset or initializing, 2 no
                          such register (nothing written)
39:32            address  register address
31:0             data     write data in a write request, read data in a read response, zero otherwise
================ ======== ==================================================================================

A node that receives a request for its own ``ring_node_id`` takes it off the ring. It passes the access to
the core clock domain over a four-phase request and acknowledge handshake, waits until both handshake
signals are low again, and then sends the response frame in the first ring cycle in which no frame passes
through it. Every other frame, requests for other nodes and all responses, passes through unchanged one
cycle later. A request for a node that is not on the ring returns to the master unchanged.

The response leaves within 9 ``clk`` and 8 ``ring_clk`` periods of the ``ring_clk`` edge that takes the
request, one ``ring_clk`` period later for each frame that passes first. These are two crossings each way,
each taken at the third receiving edge at the latest; when no synchronizer stage goes metastable, the
bounds are 7 ``clk`` and 6 ``ring_clk`` periods.

``ring_rst_n`` must be held low for at least four periods of the slower of ``clk`` and ``ring_clk`` (40 ns on
ASAP7, 200 ns on IHP), with both clocks running, so that the node and the responder are both in reset together and an access in
progress is lost on both sides.

Ring registers
--------------

The registers belong to the error capture unit on ``clk``. They are reset by ``ring_rst_n`` only, so a core
reset leaves them as they were. Unused bits read as zero and are ignored on write. Addresses not listed
answer with result 2.

======= ========= ====== ==================================================================================
address name      access content
======= ========= ====== ==================================================================================
0x00    ID        R      [31:16] 0x4745, [3:0] ``ring_node_id``
0x01    STATUS    R      [0] alarm, [1] syndrome valid, [2] core in reset or initializing, [3] an injection
                         is armed
0x02    CONTROL   RW     [0] alarm mask: check failures do not set the alarm
0x03    CLEAR     W      write 1 to [0] clear the alarm, [1] clear the syndrome, [2] clear all counters;
                         reads as zero
0x04    SYNDROME  R      first non-OK completion since the syndrome was cleared: [2:0] status class,
                         [8:3] tag, [13:9] ``iss_rd`` as issued (stores too), [19:14] ``iss_op``, [20] ``iss_word``, [21] operand A
                         check failed, [22] operand B check failed, [23] result check failed (for a
                         multiply/divide operation, the unit's check or the write-back comparison)
0x05    OPERAND   R      [15:0] count of OPERAND completions, saturating at 0xffff
0x06    ALU       R      [15:0] count of ALU completions
0x07    MDU       R      [15:0] count of MDU completions
0x08    FAULTY    R      [15:0] count of INTERFACE and ILLEGAL completions
0x09    INJECT    RW     [3:0] flip mask, [4] arm at the register-file write, [5] arm at the predicted
                         residue, [6] arm at the load residue, [7] arm at the product check, [8] arm at the
                         division check, [9] arm at the write-back comparison of a multiply/divide result;
                         each arm bit clears when it fires
======= ========= ====== ==================================================================================

The syndrome and the counters record exactly the completions with a status other than OK, at the edge that
ends the completion's cycle. The alarm is set at that edge by classes OPERAND, MDU and ALU unless masked;
INTERFACE and ILLEGAL completions are counted and can take the syndrome but never set the alarm. The check
bits of the syndrome are set for the checks that failed, whatever class was reported; an illegal operation
runs no check, so its check bits are zero. Clearing the syndrome also zeroes its contents. An address that is
not listed answers with result 2 whatever the state of the core. A write to a read-only register changes
nothing and answers result 0, or 1 while the core is in reset or initializing. Response data are zero in write responses and in result-2 responses.

Where requests meet
-------------------

============================================== ===============================================================
case                                           outcome
============================================== ===============================================================
write port: ALU result and a write-back        cannot meet: a write-back pass uses a bubble in the operation
                                               stream or the slot of a multiply/divide operation, which
                                               writes nothing, and is written in its own W stage
write port: load return and MDU result both    the MDU result is dispatched first, the load return at the
waiting                                        next free slot that meets no waiting MDU result
write-back waiting, operation register holds   the write-back takes the next edge at which the operation
a held or waiting operation                    register has no operation that can be dispatched; an ALU
                                               operation is never delayed by it
multiply/divide result waiting, operation      the result's pass takes the same slot: the operation starts
register holds a multiply/divide operation     in the unit, the pass is written and completes five edges
                                               later; a load return waits for the next bubble. The result
                                               also takes the slot when the operation waits for the unit
credit pulse at the edge where a load or store the request needs a credit counted before that edge; the
is dispatched                                  pulse is added at the same edge
credit pulse with four credits held            ignored, unless a load or store is dispatched at that edge,
                                               which leaves four
load return with a tag that matches no         accepted and discarded; nothing is written or recorded. A
outstanding load                               load is outstanding from the edge after its dispatch, so a
                                               return at the dispatch edge itself is discarded
two outstanding loads with the same tag        the issue block must not do this; the return goes to the
                                               lower-numbered table entry
dependent operation after SLT, shift, rotate   held one cycle, then bypassed from the second execute stage
operation using a register whose wake-up has   INTERFACE status; the value read, and for a write the final
not yet been sampled (pending-register breach) value of the register, may be the old or the new one. With
                                               two writers outstanding, the bit clears at the first wake-up
wake-up sampled at the same edge as the        no breach: the wake-up counts first
acceptance of a dependent operation
second ring request while one is outstanding   if it is for this node while an access is in progress or its
                                               response waits, it is dropped without a response; a waiting
                                               response may leave in the cycle of the dropped frame
frame passing through while the response waits the passing frame goes first; the response waits
ring write and a completion at the same edge   the write is applied first, then the completion is recorded
                                               (a CLEAR does not erase the new error)
injection fires at the edge of a ring write to the fired arm bit is cleared unless the write sets it again;
INJECT                                         the flip uses the mask before the write
several injection points firing on one write   the residue is flipped once by the mask and every fired arm
                                               bit clears
write-back comparison and register-file write  each flips its own copy by the mask: the pass completes with
points firing on one multiply/divide pass      MDU, and later readers of the stored copy fail their operand
                                               check
product check and write-back comparison        one completion with MDU, and both arm bits clear
points firing on one multiply
============================================== ===============================================================

Resets
------

=============================================== ============================================================
case                                            outcome
=============================================== ============================================================
``rst_n`` asserted                              the transfer outputs of the core domain fall at once; no
                                                issue, return, request, wake-up or completion transfer
                                                completes from then on. Outstanding loads and
                                                multiply/divide operations are discarded without
                                                completion. A low pulse of any width resets the whole
                                                domain and runs the initialization
core reset in progress                          the register ring works; ring accesses are performed and
                                                answered with result 1, and STATUS[2] reads as set, from
                                                the third ``clk`` edge after ``rst_n`` falls to the 33rd
                                                after it rises (the 34th after a pulse that spans no edge)
core reset released                             with edge 1 the first ``clk`` edge after ``rst_n`` rises, the
                                                internal reset ends at edge 2; registers x1 to x31 are then
                                                written with zero, one per cycle at edges 3 to 33, and
                                                ``iss_ready`` and ``lsu_rsp_ready`` are high from edge 33,
                                                so the first operation or return is accepted at edge 34. An
                                                operation or return offered in the first cycle after the
                                                reset waits for the ready
core reset by a pulse that spans no ``clk``     released one edge later: the internal reset ends at edge 3,
edge                                            the registers are written at edges 4 to 34 and the first
                                                operation or return is accepted at edge 35. The same holds
                                                when ``rst_n`` falls so close before the only edge it spans
                                                that the synchronizer takes it as high there. A second such
                                                pulse that falls after edge 1 and rises before edge 2 joins
                                                it, and the edges of this table then count from the first
                                                pulse
completions gated off by a core reset           the completions of the last ``clk`` edge at or before the
                                                fall of ``rst_n`` and of the two edges after it can still
                                                be recorded by the error capture unit, though ``cmt_valid``
                                                does not show them; one edge more when ``rst_n`` falls so
                                                close before an edge that the synchronizer takes it at the
                                                next
``ring_rst_n`` asserted                         ``ring_out_valid`` falls at once; the node and the responder
                                                return to idle and an access in progress is lost; the error
                                                capture registers are reset; the core keeps running
ring reset released                             frames sampled at the first two ``ring_clk`` edges after
                                                ``ring_rst_n`` rises are dropped; the master sends from the
                                                third edge on. The responder and error capture leave reset
                                                at the second ``clk`` edge after ``ring_rst_n`` rises
ring access during core reset, or in the first  performed normally; result 1 while the core is in reset or
ring cycle after it                             initializing, else 0
=============================================== ============================================================
