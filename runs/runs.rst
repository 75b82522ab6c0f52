Runs
====

Every run that decided something, failed ones included. Timing is setup in ``func`` with 5% derates and
the clock uncertainty, at the slow corner with ideal clocks up to placement, and over the slow and fast
corners with the built tree from the clock-tree stage on, all with estimated wires. Hold, overflow and
DRC are not measured before the clock tree and routing, so those columns read "not run". Area is the
placed cell area.

===== ====== ========= ================ ========== =========== ======== ======== ======== ============ ===========================
run   kit    RTL       stage reached    WNS        TNS         hold     overflow DRC      area         record
===== ====== ========= ================ ========== =========== ======== ======== ======== ============ ===========================
r01   both   d5d8848   synthesis        not run    not run     not run  not run  not run  see record   r01_sizing.rst
r02   ASAP7  8568184 * placement        0 (+63 ps) 0           not run  not run  not run  5,273 um2    r02_first_placement.rst
r02   IHP    8568184 * placement        -3.624 ns  -1,220.7 ns not run  not run  not run  740,992 um2  r02_first_placement.rst
r03a  IHP    8568184 * placement        -0.706 ns  -6.3 ns     not run  not run  not run  760,546 um2  r03_ihp_synthesis.rst
r03b  IHP    8568184 * placement        -0.303 ns  -1.16 ns    not run  not run  not run  760,168 um2  r03_ihp_synthesis.rst
r03b  ASAP7  8568184 * placement        0 (+87 ps) 0           not run  not run  not run  5,250 um2    r03_ihp_synthesis.rst
r04   IHP    8568184   placement        -0.875 ns  -6.77 ns    not run  not run  not run  763,010 um2  r04_r05_placement.rst
r05   ASAP7  84a6f99   placement        0 (+72 ps) 0           not run  not run  not run  5,235 um2    r04_r05_placement.rst
r05   IHP    84a6f99   placement        -0.083 ns  -0.18 ns    not run  not run  not run  762,164 um2  r04_r05_placement.rst
r06   ASAP7  959071a   placement (CI)   0 (+43 ps) 0           not run  not run  not run  5,233 um2    this table
r06   IHP    959071a   placement (CI)   -0.024 ns  -0.026 ns   not run  not run  not run  763,217 um2  this table
r07   ASAP7  8568184 * global route     +22.5 ps   0           +5.0 ps  0        not run  not measured r07_r09_backend.rst
r07   IHP    8568184 * global route     -0.327 ns  -9.09 ns    +0.051   0        not run  not measured r07_r09_backend.rst
r08   ASAP7  84a6f99   clock tree       +26.0 ps   0           -6.7 ps  not run  not run  not measured r07_r09_backend.rst
r08   IHP    84a6f99   clock tree       -0.614 ns  -11.5 ns    +0.030   not run  not run  not measured r07_r09_backend.rst
r09   ASAP7  4012004   clock tree       +32.3 ps   0           +0.4 ps  not run  not run  not measured r07_r09_backend.rst
r09   IHP    4012004   clock tree       -0.004 ns  -0.006 ns   +0.034   not run  not run  not measured r07_r09_backend.rst
r09   ASAP7  4012004   global route     +0.9 ps    0           +4.7 ps  0        not run  not measured r07_r09_backend.rst
r09   IHP    4012004   global route     -0.104 ns  -1.54 ns    +0.033   0        not run  not measured r07_r09_backend.rst
r10   ASAP7  5c379c7   placement (CI)   0 (+60 ps) 0           not run  not run  not run  5,280 um2    this table
r10   IHP    5c379c7   placement (CI)   -0.014 ns  -0.014 ns   not run  not run  not run  764,249 um2  this table
r13   ASAP7  4012004   sign-off         +5.0 ps    0           -0.76 ps 0        0        5,483 um2    r13_r14_first_full_pass.rst
r14   IHP    4012004   sign-off         -0.797 ns  -46.5 ns    met      0        0        see record   r13_r14_first_full_pass.rst
r12   ASAP7  59b1cc1   placement (CI)   0 (+60 ps) 0           not run  not run  not run  5,280 um2    this table
r12   IHP    59b1cc1   placement (CI)   -0.036 ns  -0.040 ns   not run  not run  not run  763,456 um2  this table
r09   ASAP7  4012004   detailed route   not run    not run     not run  0        1,499 ** not measured r07_r09_backend.rst
r09   IHP    4012004   detailed route   not run    not run     not run  0        9,179 ** not measured r07_r09_backend.rst
r11   IHP    4012004   detailed route   -0.124 ns  -2.55 ns    +0.032   0        3,699 ** not measured r07_r09_backend.rst
r15   ASAP7  84a6f99   sign-off         +9.3 ps    0           -0.18 ps 0        0        5,592 um2    r15_r17_second_pass.rst
r15   IHP    84a6f99   sign-off         -0.749 ns  -33.3 ns    +0.034   0        0        832,456 um2  r15_r17_second_pass.rst
r16   both   84a6f99   ECO trials       see record see record  see rec. not run  see rec. not measured r15_r17_second_pass.rst
r17   ASAP7  9ed36f7   placement (CI)   0 (+60 ps) 0           not run  not run  not run  5,281 um2    r15_r17_second_pass.rst
r17   IHP    9ed36f7   placement (CI)   -0.926 ns  -9.92 ns    not run  not run  not run  788,907 um2  r15_r17_second_pass.rst
r18   ASAP7  87075bc   placement (CI)   0 (+60 ps) 0           not run  not run  not run  5,281 um2    r15_r17_second_pass.rst
r18   IHP    87075bc   placement (CI)   -0.926 ns  -9.92 ns    not run  not run  not run  788,907 um2  r15_r17_second_pass.rst
r15   both   84a6f99   hand-off check   see record see record  see rec. not run  not run  not measured handoff_r15.rst
r19   ASAP7  006ff26 * placement        0 (+58 ps) 0           not run  not run  not run  not read     closure_setup.rst
r19   IHP    006ff26 * placement        -0.732 ns  not read    not run  not run  not run  not read     closure_setup.rst
r19a  IHP    006ff26 * placement        -1.682 ns  not read    not run  not run  not run  not read     closure_setup.rst
r19b  ASAP7  006ff26 * placement        0 (+16 ps) 0           not run  not run  not run  not read     closure_setup.rst
r19b  IHP    006ff26 * placement        -1.138 ns  not read    not run  not run  not run  not read     closure_setup.rst
r20   ASAP7  006ff26   global route     +6.3 ps    0           +5.1 ps  0        not run  not read     closure_outline.rst
r20   IHP    006ff26   global route     -1.381 ns  not read    not read 0        not run  791,610 um2  closure_outline.rst
r20a  IHP    006ff26   placement        -1.564 ns  not read    not run  not run  not run  not read     closure_setup.rst
r21   ASAP7  c5ae2e2   detailed route   +5.9 ps    0           +13.3 ps 0        not run  not read     r22_closure.rst
r21   IHP    c5ae2e2   detailed route   -2.765 ns  -363.0 ns   -0.023   0        not run  not read     r22_closure.rst
r22   ASAP7  0eb79c6   sign-off         +1.0 ps    0           +5.5 ps  0        0        5,688 um2    r22_closure.rst
r22   IHP    0eb79c6   sign-off         -2.439 ns  -359.2 ns   +0.012   0        0        851,277 um2  r22_closure.rst
r24   ASAP7  a2972ed   sign-off         +1.0 ps    0           +5.5 ps  0        0        5,688 um2    r24_closure.rst
r24   IHP    a2972ed   ECO (stopped)    -3.562 ns  -412.8 ns   -0.042   0        not run  not read     r24_closure.rst
r24a  IHP    1ef1d49 * global route     -1.793 ns  not read    +0.030   0        not run  not read     closure_setup.rst
r25   IHP    1652d1b   sign-off         -2.499 ns  -285.3 ns   +0.004   0        0        856,137 um2  r24_closure.rst
r26   ASAP7  1652d1b   placement (CI)   0 (+22 ps) 0           not run  not run  not run  5,306 um2    this table
r26   IHP    1652d1b   placement (CI)   -1.527 ns  -117.0 ns   not run  not run  not run  801,606 um2  this table
r27   ASAP7  cf575c8   sign-off         +1.0 ps    0           +5.5 ps  0        0        5,688 um2    r27_release.rst
r27   IHP    cf575c8   sign-off         -2.499 ns  -285.3 ns   +0.004   0        0        856,137 um2  r27_release.rst
r28   ASAP7  cf575c8   placement (CI)   0 (+22 ps) 0           not run  not run  not run  5,306 um2    this table
r28   IHP    cf575c8   placement (CI)   -1.527 ns  -117.0 ns   not run  not run  not run  801,606 um2  this table
r29   IHP    2527842 * placement        -1.072 ns  -74.2 ns    not run  not run  not run  783,211 um2  closure_setup.rst
r30   IHP    89a9680 * routed (B)       -1.836 ns  -197.9 ns   +0.039   0        0        not read     closure_setup.rst
r31   ASAP7  c9d3670   sign-off         +1.0 ps    0           +5.5 ps  0        0        5,688 um2    closure_setup.rst
r31   IHP    c9d3670   sign-off         -1.857 ns  -202.2 ns   +0.045   0        0        846,884 um2  closure_setup.rst
r31c  both   c9d3670   placement (CI)   not read   not read    not run  not run  not run  not read     this table
r32   IHP    ca62f89 * sign-off         -1.240 ns  -103.1 ns   +0.046   0        0        854,440 um2  closure_setup.rst
r33   ASAP7  f1d6291   sign-off         +1.0 ps    0           +5.5 ps  0        0        5,688 um2    closure_setup.rst
r33   IHP    f1d6291   sign-off         -1.240 ns  -103.1 ns   +0.046   0        0        854,445 um2  closure_setup.rst
r33c  ASAP7  f1d6291   placement (CI)   0 (+22 ps) 0           not run  not run  not run  5,306 um2    this table
r33c  IHP    f1d6291   placement (CI)   -1.527 ns  -117.0 ns   not run  not run  not run  801,606 um2  this table
r34   IHP    f1d6291 * ECO round 2      -1.269 ns  -93.0 ns    +0.041   0        0        not read     closure_setup.rst
r35   IHP    f1d6291 * ECO (stopped)    -1.836 ns  -197.9 ns   +0.039   not run  not run  not read     closure_setup.rst
r36   ASAP7  c9d3670   routed           not read   not read    not read not read 0        not read     closure_setup.rst
r37   IHP    eca1758 * sign-off         -1.102 ns  -136.3 ns   +0.042   0        0        855,180 um2  closure_setup.rst
r38c  ASAP7  bcea976   placement (CI)   0 (+22 ps) 0           not run  not run  not run  5,306 um2    this table
r38c  IHP    bcea976   placement (CI)   -1.527 ns  -117.0 ns   not run  not run  not run  801,606 um2  this table
r23   ASAP7  71552f4   placement (CI)   0 (+22 ps) 0           not run  not run  not run  5,306 um2    this table
r23   IHP    71552f4   placement (CI)   -1.527 ns  -117.0 ns   not run  not run  not run  801,606 um2  this table
r39   both   2ca4fca   synthesis        not run    not run     not run  not run  not run  see record   r39_sizing.rst
r40   ASAP7  2ca4fca   placement        0 (+24 ps) 0           not run  not run  not run  4,883 um2    multiplier_w16.rst
r40   IHP    2ca4fca   placement        -0.193 ns  -0.479 ns   not run  not run  not run  688,841 um2  multiplier_w16.rst
r41   ASAP7  2ca4fca * placement        0 (+8 ps)  0           not run  not run  not run  4,895 um2    multiplier_w16.rst
r41   IHP    2ca4fca * placement        -0.743 ns  -17.3 ns    not run  not run  not run  692,352 um2  multiplier_w16.rst
r42   IHP    90b1c88   placement        -1.130 ns  -10.1 ns    not run  not run  not run  696,842 um2  multiplier_w16.rst
r43   ASAP7  e6e7657   placement        0 (+13 ps) 0           not run  not run  not run  5,059 um2    multiplier_w16.rst
r43   IHP    e6e7657   placement        -1.581 ns  -13.9 ns    not run  not run  not run  704,370 um2  multiplier_w16.rst
r44   ASAP7  4fc5769   placement        +101.7 ps  0           not run  not run  not run  5,047 um2    multiplier_w16.rst
r44   IHP    4fc5769   placement        -0.721 ns  -4.61 ns    not run  not run  not run  692,313 um2  multiplier_w16.rst
r45   ASAP7  1ef1eaa   placement        0 (+30 ps) 0           not run  not run  not run  4,987 um2    multiplier_w16.rst
r45   IHP    1ef1eaa   placement        -0.628 ns  -9.27 ns    not run  not run  not run  685,567 um2  multiplier_w16.rst
r46   ASAP7  7458be1   placement        0 (+38 ps) 0           not run  not run  not run  4,927 um2    multiplier_w16.rst
r46   IHP    7458be1   placement        -0.198 ns  -1.39 ns    not run  not run  not run  689,737 um2  multiplier_w16.rst
r47   ASAP7  0e6de46   sign-off         +28.8 ps   0           +10.4 ps 0        0        5,309 um2    multiplier_w16.rst
r47   IHP    0e6de46   sign-off         -0.807 ns  not read    +0.050   0        0        728,991 um2  multiplier_w16.rst
r48   ASAP7  ba15044   placement        0 (+20 ps) 0           not run  not run  not run  4,860 um2    multiplier_w16.rst
r48   IHP    ba15044   placement        -0.223 ns  -2.32 ns    not run  not run  not run  690,368 um2  multiplier_w16.rst
r48   ASAP7  ba15044   sign-off         +13.1 ps   0           +7.9 ps  0        0        5,231 um2    multiplier_w16.rst
r48   IHP    ba15044   sign-off         -0.417 ns  -6.07 ns    +0.043   0        0        729,980 um2  multiplier_w16.rst
r48c  ASAP7  ef7c1b9   placement (CI)   0 (+20 ps) 0           not run  not run  not run  4,860 um2    this table
r48c  IHP    ef7c1b9   placement (CI)   -0.223 ns  -2.32 ns    not run  not run  not run  690,368 um2  this table
r49a  IHP    ba15044 * ECO              -0.624 ns  -10.5 ns    +0.037   not run  0        not read     multiplier_w16.rst
r49b  IHP    ba15044 * ECO              -0.777 ns  -10.9 ns    +0.036   not run  0        not read     multiplier_w16.rst
r50c  ASAP7  ea341c9   placement (CI)   0 (+20 ps) 0           not run  not run  not run  4,860 um2    this table
r50c  IHP    ea341c9   placement (CI)   -0.223 ns  -2.32 ns    not run  not run  not run  690,368 um2  this table
r51   ASAP7  d4bc1c7   placement        0 (+30 ps) 0           not run  not run  not run  4,997 um2    paths_across_die.rst
r51   IHP    d4bc1c7   placement        -0.970 ns  -232.2 ns   not run  not run  not run  705,185 um2  paths_across_die.rst
r52a  IHP    d4bc1c7 * placement        -0.557 ns  -4.68 ns    not run  not run  not run  694,440 um2  paths_across_die.rst
r52c  IHP    d82067b   placement        -0.680 ns  -9.10 ns    not run  not run  not run  not kept     paths_across_die.rst
r53   ASAP7  d8980ed   placement        0 (+77 ps) 0           not run  not run  not run  4,885 um2    paths_across_die.rst
r53   IHP    d8980ed   placement        -1.061 ns  -38.1 ns    not run  not run  not run  700,974 um2  paths_across_die.rst
r54   ASAP7  6796e09   placement        0 (+90 ps) 0           not run  not run  not run  4,881 um2    paths_across_die.rst
r54   IHP    6796e09   placement        -0.141 ns  -0.97 ns    not run  not run  not run  694,616 um2  paths_across_die.rst
r54t  IHP    6796e09   clock tree       -0.879 ns  -7.09 ns    +0.029   not run  not run  not measured paths_across_die.rst
r54u  IHP    6796e09 * clock tree       -0.802 ns  -5.55 ns    +0.019   not run  not run  not measured paths_across_die.rst
r55   IHP    29968cc   placement        -0.299 ns  -1.51 ns    not run  not run  not run  not kept     paths_across_die.rst
r56   ASAP7  4af1f77   placement        0 (+54 ps) 0           not run  not run  not run  4,887 um2    paths_across_die.rst
r56   IHP    4af1f77   clock tree       -0.625 ns  -5.63 ns    +0.024   not run  not run  not measured paths_across_die.rst
r57   ASAP7  9a682dd   placement        0 (+19 ps) 0           not run  not run  not run  4,844 um2    paths_across_die.rst
r57   IHP    9a682dd   placement        -0.493 ns  -4.18 ns    not run  not run  not run  697,769 um2  paths_across_die.rst
r58   ASAP7  a753fa0   sign-off         +25.4 ps   0           +9.8 ps  0        0        5,279 um2    paths_across_die.rst
r58   IHP    a753fa0   sign-off         -0.664 ns  -13.04 ns   +0.031   0        0        747,448 um2  paths_across_die.rst
r59a  ASAP7  a753fa0   placement        0 (+78 ps) 0           not run  not run  not run  4,890 um2    paths_across_die.rst
r59a  IHP    a753fa0   placement        -0.472 ns  -2.22 ns    not run  not run  not run  689,220 um2  paths_across_die.rst
r59   ASAP7  49935cb   placement        0 (+80 ps) 0           not run  not run  not run  4,861 um2    paths_across_die.rst
r59   IHP    49935cb   placement        -0.183 ns  -0.79 ns    not run  not run  not run  688,897 um2  paths_across_die.rst
r60   ASAP7  49935cb   global route     +8.2 ps    0           +12.9 ps 0        not run  not measured paths_across_die.rst
r60   IHP    49935cb   global route     -0.399 ns  -13.06 ns   +0.036   0        not run  not measured paths_across_die.rst
r61a  ASAP7  6ed719a   placement        +106.8 ps  0           not run  not run  not run  4,892 um2    paths_across_die.rst
r61a  IHP    6ed719a   placement        +0.043 ns  0           not run  not run  not run  689,650 um2  paths_across_die.rst
r61   ASAP7  6ed719a   sign-off         +49.5 ps   0           +11.1 ps 0        0        5,280 um2    paths_across_die.rst
r61   IHP    6ed719a * sign-off         -0.254 ns  -2.53 ns    +0.041   0        0        747,598 um2  paths_across_die.rst
r61c  ASAP7  ff01861   placement (CI)   +106.8 ps  0           not run  not run  not run  4,892 um2    this table
r61c  IHP    ff01861   placement (CI)   +0.043 ns  0           not run  not run  not run  689,650 um2  this table
r62   ASAP7  f3768ff   global route     +5.5 ps    0           +15.0 ps 0        not run  4,911 um2    paths_across_die.rst
r62   IHP    f3768ff   global route     -0.319 ns  -7.62 ns    +0.036   0        not run  700,478 um2  paths_across_die.rst
r63   ASAP7  e2ee512   sign-off         +18.7 ps   0           +6.8 ps  0        0        5,305 um2    paths_across_die.rst
r63   IHP    e2ee512   sign-off         -0.2385 ns -0.62 ns    +0.050   0        0        753,364 um2  paths_across_die.rst
r64c  ASAP7  69c2b57   placement (CI)   +96.9 ps   0           not run  not run  not run  4,894 um2    this table
r64c  IHP    69c2b57   placement (CI)   +0.043 ns  0           not run  not run  not run  689,650 um2  this table
r65   IHP    15040a7 + placement        -0.168 ns  -0.33 ns    not run  not run  not run  687,331 um2  paths_across_die.rst
r66   IHP    3193d87   placement        +0.101 ns  0           not run  not run  not run  685,105 um2  paths_across_die.rst
r67   ASAP7  20f0839   sign-off         +25.1 ps   0           +7.8 ps  0        0        5,318 um2    paths_across_die.rst
r67   IHP    20f0839   sign-off         -0.248 ns  -2.81 ns    +0.039   0        0        743,100 um2  paths_across_die.rst
r67b  IHP    18c8274   global route     -0.266 ns  -5.05 ns    +0.046   0        not run  685,038 um2  paths_across_die.rst
r68   ASAP7  18c8274   sign-off         +29.4 ps   0           +11.1 ps 0        0        5,315 um2    paths_across_die.rst
r68   IHP    18c8274   sign-off         -0.060 ns  -0.18 ns    +0.047   0        0        744,090 um2  paths_across_die.rst
r69   ASAP7  5010c4a   sign-off         +34.7 ps   0           +10.2 ps 0        0        5,311 um2    paths_across_die.rst
r69   IHP    5010c4a * sign-off         +0.062 ns  0           +0.047   0        0        744,160 um2  paths_across_die.rst
r69c  ASAP7  7eaebfc   placement (CI)   +83.0 ps   0           not run  not run  not run  4,931 um2    this table
r69c  IHP    7eaebfc   placement (CI)   +0.272 ns  0           not run  not run  not run  685,038 um2  this table
r70   ASAP7  9c7e12d   sign-off         +22.7 ps   0           +10.7 ps 0        0        5,379 um2    reset_pulse.rst
r70   IHP    9c7e12d   sign-off         +0.019 ns  0           +0.055   0        0        743,616 um2  reset_pulse.rst
===== ====== ========= ================ ========== =========== ======== ======== ======== ============ ===========================

\* The RTL of the working copy ahead of that commit, without all of its changes; the record says which.

\*\* Violations the detailed router counted after its last finished iteration (r09 ASAP7: third, r09 IHP:
third, r11 IHP: second); slack is that of global routing. Neither had finished when this table was
written.

r06 is ``.ci/run`` on a clean checkout of commit 959071a, which has the RTL of r05. It differs from r05
because r05 read constraints from a working copy with changed scan port delays. r06: ASAP7 39,086
cells, utilization 56.7%, bands MDU 53.7%, execute 59.2%, register file 59.9%, LSU 44.4%, control
column 43.0%, SLVT 11.7%; IHP 54,735 cells, utilization 59.0%, bands MDU 49.1%, execute 66.1%, register
file 63.9%, LSU 53.0%, control column 36.2%. ``CI PASS`` after 23 minutes.

r10 is ``.ci/run`` on a clean checkout of commit 5c379c7, with the select copies fixed in their slices.
Its placement is the same as r09's, cell for cell (39,190 and 54,653 cells). ``CI PASS`` after 22.5
minutes.

r12 is ``.ci/run`` on a clean checkout of commit 59b1cc1, with IHP's tracks on the cells' grid. Its IHP
placement equals r11's (54,729 cells). ``CI PASS`` after 26 minutes, beside two detailed routing runs.

r19 placed both kits with the ALU's per-group controls on the fixed outline, from a working copy ahead of
commit 006ff26 without the multiply/divide injection points. r19a is r19's IHP with repair's maximum wire
length at 300 um, stopped in its second timing repair; r19b replaced the Kogge-Stone adder with a
conditional-sum adder; r20a repaired r20's placed IHP database with 100 passes in place of 20 (first timing
repair). r20, a clean checkout of commit 006ff26, was stopped after global routing on IHP and in detailed
routing on ASAP7, to take in the mutant and write-back changes; its IHP area is that after placement and
repair. "not read": the figure was not taken from that run's reports before its build was removed.

r21's slack is that of global routing after repair; it was stopped in detailed routing. r22 continued
r21's checkout; its slack is sign-off's, at the slow corner (IHP with maximum RC), and hold at the fast
corner.

r23 is ``.ci/run`` on a clean checkout of commit 71552f4, at low priority beside r22's detailed routing:
``CI PASS`` after 86 minutes. Its placements equal r22's, cell for cell (39,354 and 56,908 cells); the early sign-off
and the floorplan check passed on both kits.

r24 is ``make signoff`` on a clean checkout of commit a2972ed. ASAP7 signed off; IHP stopped in the ECO
stage, and its row gives the routed layout's own extraction. r24a repeated r24's IHP global routing from
its tree database with a second setup repair after the full reroute (a working copy of commit 1ef1d49,
four threads). r25 took r24's routed IHP layout through the ECO, final, views and sign-off stages at
commit 1652d1b, stage by stage outside ``make``.

r26 is ``.ci/run`` on a clean checkout of commit 1652d1b with an empty ``HOME``, beside IHP's sign-off
of r25: ``CI PASS`` after 28 minutes. Its placements equal r22's and r24's cell for cell (39,354 and 56,908 cells).

r27 is ``make signoff`` on a clean checkout of commit cf575c8, uninterrupted, followed by the hand-off
and ``signoff run --release`` of both levels. Its layouts equal r24's (ASAP7) and r25's (IHP) byte for
byte.

r28 is ``.ci/run`` on a clean checkout of commit cf575c8 with an empty ``HOME``, beside IHP's release run
of r27: ``CI PASS`` after 30 minutes. Its placements equal r27's cell for cell (39,354 and 56,908 cells).

r29 is IHP through placement from a working copy of commit 2527842 with one copy of the multiplier's
final-add controls for each 16-bit group (``runs/r29/mdu_group_controls.diff``, not in the RTL), judged
against r28 with two probes (``closure_setup.rst``).

r30 ran IHP's tree, global-route and ECO stages from r27's databases in working copies of commit
89a9680 with the detailed placement optimiser added (``closure_setup.rst``); its row gives variant B's
routed layout by the flow's own extraction. r31 is ``make signoff`` on a clean checkout of commit
c9d3670, uninterrupted, 12:08 to 14:02 UTC. r31c is ``.ci/run`` on a clean checkout of c9d3670 with
an empty ``HOME``: ``CI PASS`` after 16 minutes (its figures were not read). r32 is ``make
signoff-ihp`` in a working copy of ca62f89 with the ECO's weak-driver buffers, on a copy of r31's
build, so only the ECO and later stages ran.

r33 is ``make signoff`` on a clean checkout of commit f1d6291, uninterrupted, 17:39 to 19:20 UTC, on a
new machine. Its IHP ECO repeats r32's line for line (150 buffers, the same counts of routing
violations, -1.256 ns by the flow's own extraction), and its sign-off figures are r32's. r33c is
``.ci/run`` on a clean checkout of f1d6291 with an empty ``HOME``: ``CI PASS`` after 15 minutes; its placement figures equal r28's
(39,354 and 56,908 cells, the same slack and cell area). r34 ran IHP's ECO
stage again on a copy of r33's build, in a working copy of f1d6291 whose ECO repeats itself on the
layout that it kept (``runs/r34/eco_round2.txt``); its row gives the second round's change by the flow's
own extraction, which the ECO dropped. r35 ran the same stage with the ECO's changed
nets estimated from global routes; it stopped at the first repair (``runs/r35/eco_log.txt``), so its row
gives the routed layout before the change.

r33 was followed by ``make handoff-<kit> HANDOFF_RUN=r33`` and ``make handoff-check-<kit>`` on both kits
and by ``signoff run --release`` on both levels, each with its own ``--out`` (``runs/r33/``). r36 is
``make asap7-route`` on a clean checkout of commit c9d3670 on r33's machine, to compare its databases
with r31's and r33's (``closure_setup.rst``). r37 is ``make
signoff-ihp`` in a working copy of eca1758 with buffers after weak gates at global routing, on a copy
of r33's build, so the stages from global routing on ran. r38c is ``.ci/run`` on a clean checkout
of commit bcea976 with an empty ``HOME``, at low priority beside a ``make signoff`` of the same commit:
``CI PASS`` after 13 minutes, with r33c's placement figures.

r47 is ``make signoff`` on a clean checkout of the frozen commit 0e6de46, uninterrupted (73 minutes);
its build folder was lost with its machine before its endpoint list was read. r48 is ``make signoff`` on
a clean checkout of commit ba15044, uninterrupted, 02:38 to 03:56 UTC on a new machine, followed by ``make
<kit>-timing`` on its build for the placement rows, the hand-off and its read-back on both kits, and the
release runs (``runs/r48/``). r49a and r49b ran IHP's ECO stage on copies of r48's build in working copies
of ba15044 with other settings for the buffers after weak gates (``runs/r49/eco_trials.diff``); their
rows give the stage's own extraction. The ECO's "DRC" is the detailed router's count after the change.
r48c is ``.ci/run`` on a clean checkout of commit ef7c1b9 (ba15044's RTL, flow and constraints with r48's
record) with an empty ``HOME``, beside IHP's release run: ``CI PASS`` after 12 minutes, with r48's
placement figures (35,917 and 47,724 cells, the same slack and cell area).
r50c is ``.ci/run`` on a clean checkout of commit ea341c9, which adds the width-16 proofs of
``make mutant-proofs`` to ef7c1b9's design, with an empty ``HOME``: ``CI PASS`` after 10 minutes, with
r48's placement figures. ``make mutant-proofs`` on the same commit proved all four cases in 11 minutes
(``runs/mutant_proofs.rst``).

r51 to r57 judge the change after release 1.2 at placement, by class of r48's failing paths. r52a is
d4bc1c7 with the mapper's target at 4.5 ns, and r54u r54's placement with a tree of strength 8 and 16
buffers; both changes were trials of the working tree. r56's placed IHP slack is -0.449 ns
(``runs/r51_r57/classes.txt``).

r58 is ``make signoff`` on a clean checkout of a753fa0 (``runs/r58/``). r59a and r59 are ``make <kit>-timing``
of a753fa0's RTL and of 49935cb on a new machine, r60 ``make signoff`` of a clean checkout of 49935cb,
stopped in detailed routing, and r61a ``make <kit>-timing`` of 6ed719a. r61 is ``make signoff`` on a clean
checkout of 6ed719a, 13:02 UTC on. IHP's ECO stage stopped on a name lookup (``runs/paths_across_die.rst``);
the checkout was moved to b5ca750, which changes only the ECO stage's script and records, and ``make
ihp-final ihp-views``, IHP's sign-off with ``--record`` (the command of ``make signoff-ihp``) and ``make
signoff-own`` ran again by hand. Each stage's stamp holds its inputs' content, so the stages up to routing
stayed those of 6ed719a, and the ECO and final stages ran from the routed database; ASAP7's ECO stage,
whose repair is off, ran again with the same final database (same sha256 as signed off). The star marks
this. Hand-off and read-back followed on both kits (``runs/r61/``).
r61 was followed by ``signoff run --release`` on ff01861, the commit with its record, for both levels with
their own ``--out`` (``runs/r61/release_exu_<kit>.txt``): ``exu_asap7`` passes and ``exu_ihp`` fails on
its open setup item alone. r61c is ``.ci/run`` on a clean checkout of ff01861 with an empty ``HOME``,
beside the release runs: ``CI PASS`` after 31 minutes, with r61a's placement figures.
r62 is ``make signoff`` on a clean checkout of f3768ff, stopped in detailed routing once its placement
had shown the next cause; its areas are placed areas. r63 is ``make signoff`` on a clean checkout of
e2ee512, 18:33 UTC on, uninterrupted: both levels were signed off with ``--record``, and the own checks
failed on IHP's utilization at the floorplan (61.20%), so r63 is not a release and the working tree's RTL
went back to 6ed719a's (``runs/r63/``, ``runs/paths_across_die.rst``). Its IHP placed figure is +0.232 ns
(``runs/judge/placed.sh``). r64c is ``.ci/run`` on a clean checkout of 69c2b57, whose RTL is 6ed719a's,
with an empty ``HOME``: ``CI PASS`` after 25 minutes, with r61a's utilization and register counts. IHP
placed as in r61c; ASAP7 read +96.9 ps on 35,924 cells against r61c's +106.8 ps on 35,920, with the same
RTL, flow and four threads.
r65 is ``make ihp-place`` of 15040a7 with copies of all five read-address bits and ties shared in pairs,
a working tree that was never committed (the plus sign), and r66 ``make ihp-place`` of 3193d87. r67 is
``make signoff`` on a clean checkout of 20f0839, 00:13 UTC on, uninterrupted; its areas are routed areas.
r67b is ``make ihp-global-route`` of 18c8274 in a copy of r67's build folder, which ran every stage from
the floorplan again on r67's netlist.
r68 is ``make signoff`` on a clean checkout of 18c8274, 01:28 UTC on, uninterrupted, and its own checks
passed; IHP placed and routed globally exactly as r67b.
r69 is ``make signoff`` on a clean checkout of 5010c4a, 02:40 UTC on, uninterrupted. Its first sign-off of
``exu_ihp`` failed only on the pending row of release 1.3's miss, under which nothing failed; the row went
in 5c073ac, the checkout moved to 7eaebfc, and ``make signoff-ihp`` ran sign-off again on the same layout
with every stage's stamp unchanged (the star). r69c is ``.ci/run`` on a clean checkout of 7eaebfc with an
empty ``HOME``, beside r69's sign-off: ``CI PASS`` after 12 minutes.

r70 is ``make signoff`` on a clean checkout of 9c7e12d, from 16:53 UTC, uninterrupted, after the fix of
the reset pulse that spans no clock edge (``reset_pulse.rst``). Both levels read ``SIGNOFF PASS`` with
``--record`` in that one run, the own checks passed and its hand-off read back on both kits.
