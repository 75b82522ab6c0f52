r48: IHP setup slack from placement to sign-off, per endpoint and class
=======================================================================

Release 1.2 (run r48, commit ba15044) left ``exu_ihp`` at -0.417 ns setup on 67 endpoints. This record
measures the slack of every endpoint of that build at five points. Placement is ``repair.odb`` through the
flow's timing stage (estimated wires, ideal clocks). Global routing is ``global_route.odb`` with the
flow's global-route estimate. Routing is ``route.odb`` with the ECO stage's own extraction of it
(``reports/eco_slow.spef``). After the ECO is ``final.odb`` with ``final_slow.spef``, and sign-off is its
``sta.tsv`` of ``func`` at the slow corner. Every point after placement has propagated clocks, and all are
read in the sign-off view of ``func`` with ``scan_en`` held low. The scripts, the table of sign-off's 100
worst endpoints and a summary are in ``runs/r48_gap/``. ``run.sh`` reads r48's build folder and runs two
sessions of two threads at a time. Each point gives the flow's own figure again::

  placed: worst setup -0.223 ns, tns -2.318 ns
  global_route: worst setup -0.932 ns, tns -111.426 ns
  routed: worst setup -0.937 ns, tns -28.196 ns
  eco: worst setup -0.409 ns, tns -5.606 ns
  signoff_spef: worst setup -0.417 ns, tns -6.071 ns

The last line is sign-off's layout and parasitics through the same script, and it matches sign-off to
1 ps on each of sign-off's 100 worst endpoints. The step from the ECO to sign-off is therefore only the
change from the flow's extraction to sign-off's, 5 to 12 ps at the median of each class and at most
21 ps on any class's 20 worst endpoints.

Classes
-------

Each endpoint is put in one of r48's four groups by its name and by its worst startpoint at sign-off. The
E1 loop holds ``u_alu.e1_result_q`` and the operand, ALU and checker flip-flops whose path starts at an
operand-select or ALU-control copy. The residue write holds bits 64 to 67 of every register-file entry.
The dividend negation holds ``u_mdu.operand_a`` and ``u_mdu.dividend_next`` when launched by a negation
copy. Every other endpoint is in the MDU final add and others. Sign-off's 18, 38, 4 and 7 failing endpoints
fall into these classes as the release record counted them.

Worst slack in ns, with the count of failing endpoints:

====================== ========= ============== ============== ============== ============== ==============
class                  endpoints placed         global route   routed         after ECO      sign-off
====================== ========= ============== ============== ============== ============== ==============
E1 loop                203       -0.223 (21)    -0.424 (43)    -0.937 (32)    -0.409 (16)    -0.417 (18)
residue write          248       -0.001 (4)     -0.932 (124)   -0.343 (75)    -0.153 (38)    -0.158 (38)
dividend negation      12        +0.015 (0)     -0.765 (9)     -0.426 (6)     -0.326 (4)     -0.337 (4)
MDU final add, others  9,208     -0.145 (5)     -0.713 (104)   -0.421 (77)    -0.121 (6)     -0.128 (7)
all                    9,671     -0.223 (30)    -0.932 (280)   -0.937 (190)   -0.409 (64)    -0.417 (67)
====================== ========= ============== ============== ============== ============== ==============

Slack lost in each step, in ns (earlier minus later, so a negative figure is a gain). The worst endpoint
is sign-off's worst of the class, and the median is taken over the class's 20 worst at sign-off (all 12
for the negation):

============================== ============ ============ ============ ============ ===========
class, endpoints               placed to    global route routed to    ECO to       placed to
                               global route to routed    after ECO    sign-off     sign-off
============================== ============ ============ ============ ============ ===========
E1 loop, worst                 +0.160       +0.124       +0.026       +0.009       +0.318
E1 loop, median                +0.215       +0.017       -0.038       +0.006       +0.080
residue write, worst           +0.908       -0.565       -0.190       +0.006       +0.158
residue write, median          +0.901       -0.596       -0.192       +0.005       +0.132
dividend negation, worst       +0.780       -0.339       -0.100       +0.012       +0.352
dividend negation, median      +0.425       -0.175       -0.109       +0.010       +0.108
MDU final add, others, worst   +0.465       -0.140       -0.222       +0.007       +0.110
MDU final add, others, median  +0.211       +0.007       +0.014       +0.009       +0.100
============================== ============ ============ ============ ============ ===========

Cause
-----

Part of every loss is the clock. Placement times with ideal clocks, and the tree's ten levels put 1.26 to
1.52 ns of insertion on each side of a path, where the 5% derates act. On the four worst paths at
sign-off, launch latency less capture latency and the reconvergence credit is 0.138 ns for the E1 loop,
0.152 ns for the negation, 0.150 ns for the final add and 0.253 ns for the residue write. Entry 30's
flip-flops are clocked 0.25 ns earlier than ``u_checker.w_e1_group_q[1]``, and this path gets no
reconvergence credit::

  stage          startpoint                              launch capture    crpr    data   setup   slack
  placed         u_checker.w_e1_group_q[5]                0.000   0.000   0.000   5.492   0.327   0.000
  global_route   u_checker.w_e1_group_q[1]                1.567   1.361   0.000   6.204   0.316  -0.908
  routed         u_checker.w_e1_group_q[1]                1.511   1.263   0.000   5.597   0.316  -0.343
  signoff        u_checker.w_e1_group_q[1]                1.514   1.261   0.000   5.407   0.316  -0.158

The global-route estimate is heavier than the extracted wires in the register-file and MDU bands and
lighter in the execute band. On the 36 nets that the residue write's path shares at both points, it
reads up to 58% more load than the extraction, 15% at the median (an ``sg13g2_xor2_1`` on the path
drives 59 fF at global routing and 46 fF routed), and the data path takes 0.61 ns longer. The negation and the final add also gain from global
routing to routing, while the E1 loop loses 0.124 ns on its worst endpoint. The stage's worst figure,
-0.932 ns on a residue bit, routed to -0.343 ns, and the worst routed endpoint,
``u_alu.e1_result_q[54]`` at -0.937 ns, had read +0.035 ns placed and -0.144 ns at global routing. The ECO
brought it to +0.068 ns. The ECO gave back 0.19 ns on the residue write, 0.10 ns on the negation and
0.22 ns on ``product[125]``, but nothing on the E1 loop's worst endpoint, which went from -0.382 to
-0.409 ns.

The placed repair stops at met, so the residue write's worst entries read 0.000 ns placed and show only
0.10 to 0.16 ns of loss. Entries 10, 13, 14 and 16, which placed at +0.23 ns, lost 0.28 to 0.32 ns. Among
the endpoints that pass, ``u_alu.e2_result_q[9]`` (the E2 shift result from ``fine_q[0]``) went from
+0.922 ns placed and +0.678 ns at global routing to +0.040 ns routed and +0.003 ns at sign-off. An
``sg13g2_a221oi_1`` on its path and the ``sg13g2_buf_2`` after it drive 28 and 24 fF at global routing
but 52 and 54 fF routed, with 1.08 ns of slew on the gate's output. The ECO does not touch a path that
passes.

Bar for routing
---------------

The bar for a class is the largest loss from placement to sign-off among its 20 worst endpoints, plus
0.37 ns for the ECO's spread (r49's ECO on the same routed layout ended 0.2 to 0.37 ns worse than r48's),
rounded up to 0.05 ns. The largest loss is used rather than the median, because a class's worst placed
endpoint in the next layout can be one that loses as much as the worst one did here.

====================== ============ ============ ============ ==========
class                  loss, worst  loss, median loss,        placed
                       endpoint     of 20        largest      slack bar
====================== ============ ============ ============ ==========
E1 loop                0.318        0.080        0.318        +0.70 ns
residue write          0.158        0.132        0.320        +0.70 ns
dividend negation      0.352        0.108        0.352        +0.75 ns
MDU final add, others  0.110        0.100        0.225        +0.60 ns
====================== ============ ============ ============ ==========

Every class needs more than the +0.30 ns of placed IHP slack set as the bar for the next RTL step. For the
last class the largest loss is that of the failing endpoints (``u_operand.opa_q[34]``). Taken over all of
its 20 worst, the E2 shift result's 0.919 ns would set +1.30 ns, a loss that happened in detailed routing
on two nets and that no placed figure shows. Such endpoints must be read at routing. The gap between the
global-route estimate and sign-off also differs in sign by class, on the worst endpoints -0.158 ns for
the E1 loop and +0.750, +0.428 and +0.355 ns for the residue write, the negation and the final add. A
single limit on the global-route figure, such as 0.05 ns of met, would stop r48's layout on residue bits
that routed 0.6 ns better and would pass an E1 loop that loses 0.16 ns after it.

Worst paths on the layout
-------------------------

``runs/r48_gap/ihp_worst_paths.png`` shows the four paths on r48's final IHP layout, with each path's cells
and the nets they drive highlighted (E1 loop red, residue write yellow, negation magenta, final add
green). A cyan line joins each start register to its end register, labelled with its length in um. The
places below are cell centres in um, and the slice is counted from the west (64 is the first column of
the control column):

==================== ====================== ====================== ======== ========== ===========
path                 start (x, y), slice    end (x, y), slice      straight cell to    detour
                                                                   (um)     cell (um)
==================== ====================== ====================== ======== ========== ===========
E1 loop              (232, 214), 8          (1526, 225), 57        1,305    1,573      269 (1.21x)
residue write        (669, 463), 25         (1710, 467), 64        1,045    1,624      579 (1.55x)
dividend negation    (206, 153), 7          (1684, 108), 63        1,524    1,739      215 (1.14x)
MDU final add        (74, 21), 2            (1631, 164), 61        1,701    1,806      105 (1.06x)
==================== ====================== ====================== ======== ========== ===========

All 34 cells of the E1 path lie in the execute band (y 214 to 248). From the select copy in slice 8 the
path first runs 79 um west to the bypass gates in slice 5, then east along the prefix tree, whose
longest hop is a ``sg13g2_buf_8`` in slice 23 driving 82 fF over 294 um. The path's last six gates sit in
slices 43 to 48, and the ``sg13g2_buf_8`` after them (``place17172`` at (1292, 233), slice 48) drives
67 fF over a net of 234 um half perimeter east to ``e1_result_q[57]`` in slice 57. The result of bit 57
is thus formed nine slices west of its flip-flop, and the wire costs 0.18 ns in the buffer.

The residue write detours most. From ``w_e1_group_q[1]`` in slice 25 of the register-file band, the
next 23 cells sit in slices 25 to 46 along the north edge, 16 of them in the LSU band. A
``sg13g2_buf_16`` at (1241, 384) then drives 82 fF over a net of 572 um half perimeter down to slice 62
in the execute band, where four gates sit at y 229 to 236 and three more in slice 63 up to y 297. Three
buffers bring the result back up the control column's first column to entry 30 at y 467, so the path
reaches 234 um below its registers' row. The negation path keeps to the MDU band, with 9 of its 26 cells
in the execute band up to y 214 (60 um beyond its registers), and its longest hop is a ``sg13g2_buf_8``
driving 89 fF over 431 um. The final add path stays in the MDU band from slice 2 to slice 61, with no
cell outside its registers' box and a longest hop of 280 um.

Not checked
-----------

Only ``func`` setup at the slow corner was compared, and neither hold nor the shift mode. The clock's
share was split out only on the reported paths. A class's loss is taken over its 20 worst at sign-off,
a set chosen by its sign-off slack, which favours endpoints that lost. The ECO's spread is r49's change
of the worst slack, not a figure per class. Net lengths are half perimeters of the nets' pins, not routed
lengths. Why the global-route estimate is heavier in the north and south bands was not traced. The bars
rest on one layout, and ASAP7 was not measured. The placed database comes before scan stitching and the
clock tree, so 8 of sign-off's 9,671 endpoints have no placed figure.
