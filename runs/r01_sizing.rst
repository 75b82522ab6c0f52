r01: cell counts at first synthesis and the multiplier pass width
==================================================================

The RTL of commit d5d8848 was synthesized on both kits at pass widths of 8, 16 and 32 with the flow's
synthesis settings (``flow/sizing.sh d5d8848``, then ``make <kit>-synth`` for each width). The counts are
logic cells, that is all cells less buffers and tie cells, as the sign-off size figure counts them. Buffers
are left out because synthesis inserts them for its own load model and the flow removes them on IHP before
placement.

===== ====== ====== ======= ====== ======= =======
width kit    total  buffers logic  planned error
===== ====== ====== ======= ====== ======= =======
8     ASAP7  33,895 2,901   30,994 46,000  -32.6%
8     IHP    41,518 9,324   32,194 34,000  -5.3%
16    ASAP7  35,843 2,996   32,847 46,000  -28.5%
16    IHP    45,816 10,391  35,425 34,000  +4.1%
32    ASAP7  40,465 3,170   37,295 46,000  -18.9%
32    IHP    87,480 44,895  42,585 34,000  +25.2%
===== ====== ====== ======= ====== ======= =======

The larger relative error of the two kits is 32.6% at width 8, 28.5% at 16 and 25.2% at 32, so
``MUL_PASS_WIDTH`` is 32 for both kits. Counted with buffers, width 8 would come closest (IHP +22.1% and
ASAP7 -26.3%); that count was not used, because the buffers of the IHP netlist are removed and rebuilt by
the flow and the sign-off figure leaves them out.

Cells of each unit, mapped with every unit kept whole (``flow/units.tcl``), at width 32:

========== ====== ======
unit       ASAP7  IHP
========== ====== ======
u_mdu      16,287 17,336
u_regfile  7,322  6,080
u_operand  3,129  3,098
u_alu      3,043  2,822
u_checker  2,008  2,218
u_dispatch 1,315  1,014
u_lsu      1,248  815
u_ring     824    616
u_errcap   558    579
other      34     25
total      35,768 34,603
========== ====== ======

The kept hierarchy stops optimization across units, so these totals differ from the flat counts above.
The tables of every width and kit are in ``runs/r01_sizing/``.

The design stays off the plan at width 32: about 19% under on ASAP7 and 25% over on IHP at this commit.
The MDU was rebuilt afterwards with radix-4 recoded passes (run r02), which changed these counts; the
figures of the placed design are in the run table. Nothing was added or removed to move the count.
