r39: cell counts of the width-16 multiplier
===========================================

The RTL was synthesized on both kits at pass widths of 16 and 32 with the flow's synthesis settings
(``sh flow/sizing.sh COMMIT "16 32"``): first at commit 2ca4fca, the multiplier at width 16 with its group
copies, and again at the freeze, commit 0e6de46, which adds the two-cycle division step and the
carry-select final add. Logic cells are all cells less buffers and tie cells, as in r01. The outputs are
``runs/r39/sizing_2ca4fca.txt`` and ``runs/r39/sizing_0e6de46.txt``.

======= ===== ====== ====== ======= ====== ======= ======= =============
commit  width kit    total  buffers logic  planned error   cell area
======= ===== ====== ====== ======= ====== ======= ======= =============
0e6de46 16    ASAP7  36,178 3,153   33,025 46,000  -28.2%  4,568 um2
0e6de46 16    IHP    45,259 10,288  34,971 34,000  +2.8%   597,132 um2
0e6de46 32    ASAP7  39,482 3,441   36,041 46,000  -21.6%  5,029 um2
0e6de46 32    IHP    83,861 43,275  40,586 34,000  +19.3%  1,047,335 um2
2ca4fca 16    ASAP7  36,022 3,143   32,879 46,000  -28.5%  4,532 um2
2ca4fca 16    IHP    45,272 10,322  34,950 34,000  +2.7%   602,365 um2
2ca4fca 32    ASAP7  39,814 3,461   36,353 46,000  -20.9%  5,061 um2
2ca4fca 32    IHP    84,140 43,455  40,685 34,000  +19.6%  1,056,169 um2
======= ===== ====== ====== ======= ====== ======= ======= =============

At width 16 IHP lies within 3% of its planned size. ASAP7 stays 28% under its planned 46,000 cells, as it
did in r01 (-28.5% at width 16 then), so the specification gives its planned size as about 33,000 logic
cells from the frozen figure. Nothing was added or removed to move either count. The IHP area at width
32 includes the 43,275 buffers that synthesis inserts there and the flow removes before placement.

With every unit kept whole (``flow/units.tcl``), the MDU of the frozen RTL takes 10,269 of 27,702 cells
and 133,067 of 478,415 um2 on IHP at width 16 (17,336 cells at width 32 in r01).
