r03: IHP without the quick abc pass, and rebuffer chains
========================================================

IHP was synthesized again with ``SYNTH_ARGS = -noabc`` and an empty adder map, and with the MDU's adders
in ``exu_adder``. Repair was also given buffering again (``-max_passes 20 -repair_tns 100``).

================== ============ ============ ===========
run                worst slack  TNS          cells
================== ============ ============ ===========
r02                -3.624 ns    -1,220.7 ns  55,785
r03a               -0.706 ns    -6.3 ns      55,235
r03b               -0.303 ns    -1.2 ns      55,171
================== ============ ============ ===========

In r03a the worst path went through a chain of 29 single-fanout ``rebuffer`` cells that repair had strung on
a side branch of the bypass select and then given up on:

.. code-block:: text

   Startpoint: u_operand.b_e2_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[5]$_DFFE_PP_
      2    0.012    0.228    0.248    2.537 ^ _089659_/Y (sg13g2_o21ai_1)
      1    0.003    0.044    0.180    2.717 ^ rebuffer29102/X (sg13g2_buf_1)
      ...  (27 more sg13g2_buf_1, about 0.1 ns each)
      1    0.005    0.046    0.109    5.473 ^ rebuffer29076/X (sg13g2_buf_1)
                                      6.152   data arrival time
                                     -0.706   slack (VIOLATED)

The repair stage now removes every chain of such cells after the first repair and repairs again by sizing
only (r03b, 58 cells removed). The worst path left is the bypass select of operand B, broadcast over the
1.8 mm of the slices through three ``sg13g2_buf_16`` (1.2 ns), then the bypass mux and the adder:

.. code-block:: text

   Startpoint: u_operand.b_own_q$_DFFE_PP_
   Endpoint: u_alu.e1_result_q[59]$_DFFE_PP_
      4    0.016    0.040    0.357    1.175 v place26972/X (sg13g2_buf_16)
                                      5.779   data arrival time
                                     -0.303   slack (VIOLATED)

Placement of r03b: 59.5% utilization, bands MDU 49.4%, execute 66.2%, register file 65.0%, LSU 53.4%,
control column 37.5%. ASAP7 with the same RTL met its period with +87 ps (39,230 cells, 56.2%
utilization, 15.2% SLVT).
