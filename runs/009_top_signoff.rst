009 First whole sign-off of the top
===================================

The whole sign-off ran on the routed top of run 008, with the partition of run 006 as a hardened
block, at 12 threads. The kit's extra DRC rules were left to the release run. The verdict was
SIGNOFF FAIL with 23 checks passed, DRC, LVS, routing, IR drop, power, gate-level simulation and
mutants among them::

   SIGNOFF FAIL rize_wf (not signed off): 23 passed; failed: equiv, rtl, crossings, clocks,
   levels, record; open: slack, electrical

=================================  ===============================================
check                              figure
=================================  ===============================================
setup, func slow                   -0.365 ns (res_ready into the output register)
recovery, func slow                -0.831 ns, 54 endpoints (core reset tree)
hold, fast                         -0.006 ns (scan_in[0], unbuffered)
clock slew, typical                164.6 ps on 16 pins, limit 150
capacitance                        8 pins over 300 fF, worst 339 fF
IR drop                            pass, within 0.8%
DRC, LVS, routing                  pass, 0 markers
=================================  ===============================================

The equivalence checks differ only at the 16 partition scan inputs, which the RTL ties low and
the stitched top drives. The levels check failed in this run because the working copy of the top
RTL had been edited after the layout; the layout itself matches the committed RTL. Each miss is
listed in the sign-off pending list. The fixes planned are a reset synchronizer per region of the
top, buffers on the scan inputs after stitching, and the partition scan inputs named as inserted.
