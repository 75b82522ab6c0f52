Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input. The bad inputs were made in scratch
copies outside the repository and deleted afterwards.

Floorplan check
---------------

``flow/check_floorplan.tcl`` was run on a copy of the IHP database of r03b in which the test enable of
register-file entry 7's clock gate had been moved from the ``scan_en`` tree to ``scan_mode``:

.. code-block:: text

   utilization 61.3%, aspect 4.000, 2652 datapath registers, 31 clock gates
   FAIL clock gate u_regfile.g_entry\[7\].u_gate.u_cell test enable not driven by scan_en
   floorplan check failed: 1 faults

The SLVT share was checked on a copy of the ASAP7 database of r05 with every RVT cell swapped for its SLVT
twin (25,671 cells):

.. code-block:: text

   utilization 56.7%, aspect 4.000, 2652 datapath registers, 31 clock gates, SLVT 81.0%
   FAIL SLVT cells 81.0%, at most 25%
   floorplan check failed: 1 faults

Its first run on ASAP7 also failed, wrongly, on all 31 gates, because the trace stopped after 20 buffers
of the ``scan_en`` tree; the limit is now 200.

Testbench
---------

The checks added with commit 8568184, each against a mutated copy of the RTL or of the bench:

======================================================= =======================================================
check                                                   bad input and the line it gave
======================================================= =======================================================
request fields hold while ``lsu_req_valid`` is low      request registers loaded every cycle:
                                                        ``request fields changed while lsu_req_valid is low``
MDU write-back within 128 cycles of the unit being free slot leave stuck at 0: ``no write-back pass for
                                                        multiply/divide tag 61 ... 128 cycles after the unit
                                                        was free``
every accepted operation completes by the end of a run  same mutant, deadline off: ``4 operations never
                                                        completed``
load write-back within 128 cycles of its return         returns never dispatched: ``no write-back pass for
                                                        the load of tag 24``
``iss_ready`` and ``lsu_rsp_ready`` at the 34th edge    readies one cycle late: ``iss_ready still low 34 edges
                                                        after rst_n rose``
no input-to-output path within a cycle                  ``iss_ready`` gated by ``iss_op``: ``outputs changed
                                                        within the cycle after the inputs changed``
``lsu_rsp_ready`` low while the return register is full ready ignores full
``lsu_rsp_ready`` high while the return register is     ready one extra cycle low
empty
a waiting load return takes the first free slot         pass refused while the operation register is occupied
``iss_ready`` low only for a stated reason              low with one credit left
multiply acceptance every 64/``MUL_PASS_WIDTH`` cycles  an earlier working copy: ``multiply 2 accepted 3 cycles
                                                        after the one before, not 2``
MDU write-back latency from an idle unit                commit d5d8848's RTL: ``no write-back pass at edge 398
                                                        for tag 61``
credit count saturates at four                          no saturation
OPERAND count saturates at 0xffff                       counters wrap: ``expected 58050000ffff``
divide by zero and overflow for every form              by-zero and overflow flags stuck at 0
======================================================= =======================================================

The core unit test's write-back comparison was seen to fail with the comparison removed and with the
regenerated residue stored in place of the unit's.

The 128-cycle bounds on the multiply/divide and load write-back passes were replaced later by the model's
cycle timing of the dispatch slot, which every run compares with ``iss_ready`` and ``iss_wake_valid`` in
every cycle. It was seen to fail on a copy of the model that counts a multiply/divide result as waiting
from the edge that loads it, one edge early. Nine of the eleven runs failed, all but ``corners`` and
``inject``, the new run among them:

.. code-block:: text

   BENCH FAIL additions_over_multiply: iss_ready is 1 from edge 187, the model expects 0 (clk edge 188, 199880)

The model's unit bench failed on the same copy:

.. code-block:: text

   FAIL multiply under additions, iss_ready low: got 0000000000000007, expected 0000000000000008
   FAIL multiply under additions, pass: got 0000000000000009, expected 000000000000000a

Four-state reset run
--------------------

``make xcheck`` on a copy of the RTL whose operation-register valid bit (``exu_dispatch``) had lost its
reset:

.. code-block:: text

   unknown iss_ready at 87412 ps in after both resets
   checked 779 core edges, 1814 unknown, 10 faults
   XCHECK FAIL

A copy without the reset of ``cmt_valid`` alone also failed, with one unknown ``cmt_valid`` at the first
edge after the release. A copy in which the ready register loads its next value during reset passed,
because that value is 0 throughout the reset; the four-state run cannot see such a change.

Scan shift simulation
---------------------

``tests/scan/run.sh`` on copies of the stitched netlists of both kits:

.. code-block:: text

   chain 3: clk, length 634, output true: 412 of 762 bits wrong, scan_out[3] follows scan_in[3] at delay 633 inverted
   chain 3: after u_regfile.g_entry[3].entry_q[24]$_DFF_P_ the chain forks to u_regfile.g_entry[4].entry_q[24]$_DFF_P_, u_regfile.g_entry[5].entry_q[24]$_DFF_P_
   SCAN FAIL chain 3

   chain 7: ring_clk, length 95, output true: 124 of 223 bits wrong, scan_out[7] follows scan_in[7] at no delay
   chain 7: after ring_out_frame[2]$_DFFE_PP_ the chain ends
   SCAN FAIL chain 7

The first copy (ASAP7) skipped one stage of chain 3, the second (IHP) tied one scan data input of chain 7
low. A third (ASAP7) held one scan enable of chain 2 at 0; the trace of the netlist saw nothing wrong
there, and the simulation failed it.

Scan-capture test
-----------------

``tests/scan/capture.sh`` loads random states through the chains, captures one ``clk`` edge with
``scan_en`` low and ``scan_mode`` high, unloads, and compares the unload of the netlist with that of the
same netlist with one register-file write enable stuck at 0 or 1. On the final netlists of runs r13 and
r14 it detected 62 of 62 faults on ASAP7 (183 patterns) and on IHP (230 patterns). It failed on:

- copies of both final netlists with the test enable of all 31 clock gates wired to ``scan_mode``, the
  fault of review row R16: 0 of 62 detected on ASAP7 (476 patterns) and IHP (443 patterns);
- a copy of the test whose fault multiplexer passed the functional enable on both arms: 0 of 62 detected
  on ASAP7 (476 patterns);
- a missing chain report, a netlist with one gate renamed (30 gates found, entry 17 missing) and a chain
  report with an extra line, each before the build.


Owed load return and the multiplier at width 16
-----------------------------------------------

The checks added for the write-back rule of c0604d9 and the MDU at pass width 16, each run through
``tb/run.sh`` with ``BENCH_RTL`` and ``BENCH_BUILD`` pointing at a copy:

======================================================= =======================================================
check                                                   bad input and the line it gave
======================================================= =======================================================
``load_return_under_multiplies``, the return's slot     the dispatch of c0604d9's parent (no owed return), the
and the number of multiply/divide passes before it      model comparison off in a copy of the bench:
                                                        ``return owed since the divide's pass at edge 2879
                                                        dispatched at edge 2883, not 2881, after 2
                                                        multiply/divide passes, not 1 (multiply's pass at edge
                                                        2881)``; with the comparison on, the model stops it
                                                        first: ``write-back pass 1 for x17 at edge 2881, the
                                                        model expects the pass of tag 56 for x12``
slot model's owed return (unit test of the model)       the model before the change: ``owed return after the
                                                        divide's pass: got 50, expected 4e`` (hexadecimal)
``negation_corners``                                    quotient sign adder cut at bit 32, the case run alone:
                                                        ``tag 46 (op 24 ...) completed with MDU, the model
                                                        expects OK``; a typed result changed: ``corner 23:
                                                        typed result fffffffe00000000 disagrees with the bench
                                                        reference ffffffff00000000 or the model``
pass width 16 and a multiply every four cycles          ``MUL_PASS_WIDTH`` 8: ``pass width 8 and multiply
                                                        interval 8.00 cycles, the specification's are 16 and
                                                        4``
``ready_next`` low in a start cycle (MDU unit bench)    release 1.1's MDU at width 32 (``run.sh 32``):
                                                        ``ERROR cycle 5: ready_next high in a start cycle``
injection points of the product check, the division     the flip of each point dropped in turn:
check and the write-back comparison (``INJECT`` bits 7  ``completed with OK, the model expects MDU`` in
to 9) on the MDU at width 16                            ``product_check_injection``,
                                                        ``division_check_injection`` and
                                                        ``write_back_comparison_injection``
======================================================= =======================================================

At width 16 a back-to-back multiply stream leaves two slots free in every four, so the return's slot in
that stream is the same under both rules. The old rule shows only where two results follow each other
closely: a divide and the multiply behind it under additions, with the return accepted two edges after
the divide's result is ready.

Hand-off read-back
------------------

``tests/handoff/run.sh``, as ``make handoff-check`` runs it, was pointed at copies of r15's IHP hand-off
in which one file was changed. With ``iss_imm[3]`` moved east by one slice pitch in the LEF:

.. code-block:: text

   FAIL iss_imm[3] at x 141.600 um, outside slice 3 (96.960 to 126.720 um)
   FAIL iss_imm[4] at 141.600 um is not beyond bit 3
   abstract read-back of ihp failed: 2 faults

With the setup requirement of ``iss_valid`` raised by 3 ns in the slow timing view:

.. code-block:: text

   FAIL iss_valid max slack -2.2527 ns
   timing read-back of ihp at slow failed: 1 faults
