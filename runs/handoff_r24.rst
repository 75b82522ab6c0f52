Hand-off read-back of r24 and r25
=================================

ASAP7's hand-off was built from r24's final database in the run's own clean checkout at commit a2972ed
(``make handoff-asap7 HANDOFF_RUN=r24``, then ``make handoff-check-asap7``). The database is the same as
r22's (sha1 48584e2c), and the read-back gave the same figures as r22's line for line
(``handoff_r22.rst``). The manifest records a clean working tree.

IHP's hand-off was built from r25's final database, r24's routed layout after the ECO, in the working
copy of commit 1652d1b (``make handoff-ihp HANDOFF_RUN=r25``, then ``make handoff-check-ihp``, four
threads). Its manifest records the working tree as changed: the changes were the run records and the
README of this run. The views were written one corner a session.

========================= ================================ ================================
figure                    ASAP7 (r24)                      IHP (r25)
========================= ================================ ================================
outline, flow's die       196.560 x 49.140 um, both        2,162.160 x 540.540 um, both
signal pins               424: 71 S, 220 N, 115 E, 18 W    424: 71 S, 220 N, 115 E, 18 W
supply straps             9 + 9 on M9, 1.6 um, pitch       28 VDD + 29 VSS on TopMetal1,
                          21.6 um                          2.2 um, pitch 75.6 um
mean ``clk`` arrival      0.167 ns slow, 0.105 ns fast     1.376 ns slow, 0.561 ns fast
worst input setup, slow   +80.9 ps, ``iss_op[5]``          +0.325 ns, ``iss_op[2]``
worst output setup, slow  +265.3 ps, ``cmt_status[0]``     +1.155 ns, ``lsu_req_addr[42]``
worst input hold, fast    +21.8 ps, ``ring_in_frame[47]``  +0.118 ns, ``scan_in[2]``
worst output hold, fast   +43.9 ps, ``scan_out[6]``        +0.148 ns, ``lsu_req_data[52]``
verdict                   HANDOFF CHECK PASS               HANDOFF CHECK PASS
========================= ================================ ================================

The timing views time the block's ports only; IHP's internal setup miss is not in them. Only the
unrotated placement was read back, and the views cover ``func`` only.
