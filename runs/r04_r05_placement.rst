r04 and r05: placement of the integrated RTL, bypass selects copied
====================================================================

r04 placed commit 8568184 (MDU at width 32 with prompt write-back) and r05 commit 84a6f99, whose only
RTL change is one copy of each bypass select for every 16-bit group. r05 also repairs slew and load again
after the rebuffer chains are removed. Both are at the slow corner with estimated wires, ideal clocks, 5%
derates and the clock uncertainty (``make <kit>-timing``, four threads).

In r04 IHP missed by 0.875 ns. The worst path started at the single select flip-flop of operand B,
reached the slices after 1.3 ns of ``sg13g2_buf_16`` tree, and met a long adder net left unbuffered by
the sizing-only repair that follows the chain removal:

.. code-block:: text

   Startpoint: u_operand.b_e1_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[58]$_DFFE_PP_
      2    0.016    0.030    0.124    1.288 v rebuffer29642/X (sg13g2_buf_16)
      4    0.067    1.027    0.843    3.196 ^ _142790_/Y (sg13g2_o21ai_1)
                                      6.335   data arrival time
                                     -0.875   slack (VIOLATED)

In r05 each group's selects sit beside its slices and the select arrives after 0.70 ns:

.. code-block:: text

   Startpoint: u_operand.g_select[0].a_e2_copy_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[54]$_DFFE_PP_
      7    0.238    0.065    0.190    0.703 ^ place26932/X (sg13g2_buf_16)
                                      5.511   data arrival time
                                     -0.083   slack (VIOLATED)

===================== ============ ============ ============ ============
figure                ASAP7 r04    ASAP7 r05    IHP r04      IHP r05
===================== ============ ============ ============ ============
worst slack, func     not run      +71.8 ps     -0.875 ns    -0.083 ns
TNS, func             not run      0            -6.77 ns     -0.18 ns
worst slack, shift    not run      +4.45 ns     +16.4 ns     +16.4 ns
cells                 not run      39,120       55,192       54,590
cell area             not run      5,235 um2    763,010 um2  762,164 um2
utilization           not run      56.7%        59.8%        58.9%
band MDU              not run      53.6%        49.0%        49.2%
band execute          not run      59.5%        65.2%        65.4%
band register file    not run      59.6%        65.9%        64.1%
band LSU              not run      46.5%        57.6%        51.8%
control column        not run      42.9%        39.1%        37.2%
SLVT cells            not run      11.7%        n/a          n/a
===================== ============ ============ ============ ============

The ASAP7 run of r04 was stopped during placement to free its cores once the IHP result had shown the
select broadcast. Both r05 databases pass the floorplan check (``make flow-check``): outline 4.000:1,
2,652 datapath registers in their slices and bands, every pin on its planned edge and layer, and the test
enable of all 31 clock gates driven from ``scan_en``. The IHP slack of r05 is within the 0.30 ns aimed at
for placement; it is not closed, and the tree, routing and extraction still lie ahead.

The MDU band is the emptiest on both kits (49% on IHP), while the register file band is the fullest.
The pictures show the placement with the registers coloured by unit (register file yellow, MDU green)
and the unnamed logic grey:
``runs/r05/exu_asap7_placed.png`` and ``runs/r05/exu_ihp_placed.png``.
