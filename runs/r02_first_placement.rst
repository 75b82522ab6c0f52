r02: first placement at pass width 32
=====================================

Both kits were taken through global placement and repair with ``MUL_PASS_WIDTH`` at 32 and the MDU with
radix-4 recoded passes (``make asap7-timing ihp-timing``, four threads each). The RTL was the working copy
that became commit 8568184 less the write-back and adder changes. Timing is at the slow corner with
estimated wires, ideal clocks, 5% derates and the clock uncertainty.

ASAP7 met its period: worst slack +63 ps in ``func``, 39,114 cells, 57.1% utilization, 13.8% SLVT.

IHP missed by 3.62 ns with 1,117 failing endpoints (TNS -1,220 ns). The worst paths were carry chains:

.. code-block:: text

   Startpoint: u_mdu.operand_a[63]$_DFFE_PP_
   Endpoint: u_mdu.operand_a[62]$_DFFE_PP_
      2    0.123    0.606    0.501    0.883 v _52015_/Y (sg13g2_nand2_2)
      ...  (48 more nand2, nor2 and inv stages)
                                      9.087   data arrival time
                                     -3.624   slack (VIOLATED)

   Startpoint: u_operand.b_e1_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[61]$_DFFE_PP_
                                      8.951   data arrival time
                                     -3.461   slack (VIOLATED)

The first is the dividend negation of the divider, the second the ALU adder, which the RTL writes as a
parallel prefix. Both had been mapped as ripple chains of about 50 gates. A synthesis of the same RTL
without the coarse script's quick ``abc`` pass (``SYNTH_ARGS = -noabc``, no adder map) kept the prefix
structure: the unplaced netlist's worst slack went from -15.2 to -1.6 ns, for 2% more logic cells and 4%
more logic area. The MDU's own adders (dividend and quotient negation, divide step, remainder range, final
product add, pass low bits) were moved to a shared prefix adder, ``exu_adder``, for the same reason.

Failing endpoints by register group, IHP, worst first:

========================= ========= ===========
group                     endpoints worst slack
========================= ========= ===========
u_mdu.operand_a           64        -3.62 ns
u_alu.e1_result_q         67        -3.46 ns
u_mdu.accumulator_sum     67        -2.99 ns
u_mdu.product             126       -2.58 ns
u_mdu.low                 64        -2.46 ns
u_operand.opa_q           63        -2.00 ns
u_regfile entries         124       -1.04 ns
========================= ========= ===========

Run r03 repeats IHP with both changes.
