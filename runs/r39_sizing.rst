r39: cell counts of the width-16 multiplier
===========================================

The RTL of commit 2ca4fca (the multiplier at pass width 16 with its group copies) was synthesized on both
kits at pass widths of 16 and 32 with the flow's synthesis settings (``sh flow/sizing.sh 2ca4fca "16 32"``).
Logic cells are all cells less buffers and tie cells, as in r01. The output is ``runs/r39/sizing.txt``.

===== ====== ====== ======= ====== ======= ======= =============
width kit    total  buffers logic  planned error   cell area
===== ====== ====== ======= ====== ======= ======= =============
16    ASAP7  36,022 3,143   32,879 46,000  -28.5%  4,532 um2
16    IHP    45,272 10,322  34,950 34,000  +2.7%   602,365 um2
32    ASAP7  39,814 3,461   36,353 46,000  -20.9%  5,061 um2
32    IHP    84,140 43,455  40,685 34,000  +19.6%  1,056,169 um2
===== ====== ====== ======= ====== ======= ======= =============

At width 16 IHP lies within 3% of its planned size. ASAP7 stays 28.5% under its planned 46,000 cells, as it
did in r01 (-28.5% at width 16 then), so the specification now gives its planned size as about 33,000
logic cells from this figure. Nothing was added or removed to move either count. The IHP area at width 32
includes the 43,455 buffers that synthesis inserts there and the flow removes before placement.

With every unit kept whole (``flow/units.tcl``), the MDU takes 10,236 of 27,484 cells and 133,568 of
479,248 um2 on IHP at width 16 (17,336 cells at width 32 in r01), and 9,342 of 29,224 cells on ASAP7.
