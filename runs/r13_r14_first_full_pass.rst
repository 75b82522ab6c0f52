r13 and r14: first full pass and sign-off run
=============================================

r13 is ASAP7 from r09 (commit 4012004's RTL, the flow of commit 5c379c7) and r14 is IHP from r11 (the
same RTL, IHP tracks on the cells' grid). Both were routed to the end, their scan port buffers renamed
to the names of the fixed stitch stage, and taken through the final stage by hand, because the changed
stitch script would have sent ``make`` back to that stage. ``signoff run --record`` then ran every group
on each level, with the bench of commit 35384a5 plus the scan_out fixes below.

Detailed routing
----------------

=========================== ==================== ====================
figure                      ASAP7 r13            IHP r14
=========================== ==================== ====================
router iterations           5                    6, then one after antenna repair
violations after each       14,091 2,039 1,499   13,586 3,699 3,330
                            39 0                 6 0 0
antenna repair              none needed          2 violations, mended
=========================== ==================== ====================

Sign-off results
----------------

The tables count what sign-off found. Items under the pending rows of the time, which named checks that
had not been able to run, are left out; those rows have been replaced by the misses below.

========================= ===================================== =====================================
group                     ASAP7 r13                             IHP r14
========================= ===================================== =====================================
lock, design, size        pass                                  pass
bench, coverage, mutants  pass                                  pass
equiv, rtl, structure     pass                                  pass
crossings                 pass                                  pass
placement, grid, routing  pass                                  pass
antenna                   pass                                  pass
drc                       pass: 0 violations beyond the kit's   pass: 0 violations (51 minutes;
                          stock markers (25,865)                density not checked)
lvs                       pass                                  pass
corners, parasitics       pass                                  pass
clocks                    pass                                  pass
sdc, constrained,         pass                                  pass
exceptions
slack                     setup +5.0 ps; hold -0.76 ps at FF    setup -0.797 ns at slow (261 of 9,168
                          (2 of 9,162 endpoints, scan data of   endpoints, TNS -46.5 ns); hold met
                          ``u_ring.resp_rdata_q[2]``)
electrical                slew: 27 pins over 0.32 ns at SS      slew: 24 pins over 2.507 ns at slow,
                          (worst 0.361 ns)                      worst the register-file clock gates'
                                                                enable pins (3.13 ns); fanout: the
                                                                ``ring_clk`` root buffer drives 16
gatesim, power, ir        pass once repeated with the bench's   pass once repeated: 38.8 mW, static
                          ``scan_out`` checks corrected: 7.96   drop 0.09%
                          mW, static drop 0.43%
goals                     pass                                  pass
record                    written (``runs/signoff.csv``)        written
========================= ===================================== =====================================

The bench expected ``scan_out`` to be low and to change only at ``clk`` edges. Both hold for the RTL,
which ties the outputs low, but not for the layout, where they carry the chain tails and chain 7 shifts
on ``ring_clk``. The interface now says what the layout gives there, and the bench checks neither. The
netlist runs of ``gatesim`` and the power workload were then repeated on their own.

The IHP setup miss has moved from the E1 loop to the E2 result: ``u_alu.e1_result_q[31]`` to
``u_alu.e2_result_q[61]``, the second half of the shifter and comparator, with sign-off's extraction at
the maximum RC. The flow's own extraction had read -0.408 ns.

Own checks on the routed databases: the scan shift simulation passes on both final netlists (eight
chains, 4,562 flip-flops, 95 to 639 long), and the floorplan check passes on both (2,692 datapath
registers in their slices and bands after routing, utilization 59.9% and 61.9% with the tree and repair
buffers, SLVT 11.9% on ASAP7, every clock gate's test enable on ``scan_en``).
