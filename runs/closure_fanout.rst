Fanout on IHP
=============

The flow's final report of run r15 listed ``place28353`` (sg13g2_buf_8) driving 9 loads against the
limit of 8. Its net ``net28353`` carries ``u_mdu.select_two[6]`` toward 136 accumulator and pending
sum and carry registers, and is an ordinary data net, neither clock nor constant nor port.

The ninth load is ``ANTENNA_4`` (sg13g2_antennanp), placed by the antenna repair after detailed routing
(``Inserted 4 diodes`` in the route stage's log). At global routing the net had 8 loads, and repair had
met the limit. Sign-off of the same layout passes fanout (``worst place28353/X 8 (at most 8)``), since it
counts antenna diodes as capacitance and not as fanout. The signed layout has no fanout fault, and no
change was made; the flow's report counts the diode, so its figure stays one above sign-off's on such
nets.

In r22 sign-off read a real fanout miss on IHP: ``place19333`` (``sg13g2_buf_16``) drives the D pins of
ten register-file flip-flops (entries 6 to 15, bit 65), with no diode among them. It is left by the
timing repair at global routing, which merges buffers after the electrical repair has run; the ECO's
electrical repair on the routed layout found it (``RSZ-0035``) but inserted no buffer. It stands in
``signoff/pending``.

Three attempts on ``place19333``, the last of which is in the flow from commit 23cca85:

============================================= ============================================================
attempt                                       result
============================================= ============================================================
ECO's ``repair_design`` on the routed layout  violation found (``RSZ-0035``), no buffer inserted (r22)
``repair_design`` on r22's global-route       ``Found 1 fanout violations``; 23 long-wire buffers
database, after timing repair                 inserted elsewhere, ``place19333`` still drives 10
split after setup repair                      3 far loads behind one ``sg13g2_buf_4``; the driver keeps
(``flow_split_fanout``, ``flow/fanout.tcl``)  8 pins, legalisation moved cells by at most 7.6 um
============================================= ============================================================

The split reads the timer's max-fanout violators, counts each driver's loads without antenna diodes,
and moves the loads farthest from the driver, neighbours together, behind buffers placed at their
centre, so that the driver keeps at most its limit. It runs at global routing between setup and hold
repair, and again in the ECO after its setup repair. On r22's global-route database the flow's count of
electrical violations went from 1 to 0, and a fanout line that does not parse stops the stage
(tried once with a limit written as a word).

The ECO counts fanout the same way, without antenna diodes, so that a diode added by its antenna round
no longer drops a change that sign-off passes (r22's IHP change, ``closure_eco.rst``).

In run r24 the split at global routing found the same driver, ``place19333`` with 10 loads, and moved
three of them behind one buffer. The routed layout then had two drivers with eight loads and an antenna
diode each (``place25382``, ``place29513``), which the timer lists with a blank slack column; the ECO
stage's reading of that report stopped on the first of them (``r24_closure.rst``), and commit 1ef1d49
reads such a line. Sign-off of r25, which is r24's layout after the ECO, passes every fanout item at all
three corners in both modes (``electrical 19 of 19 items passed``), so the fanout row is no longer in the
pending list.
