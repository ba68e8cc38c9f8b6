011 Sign-off of both levels at RTL freeze
=========================================

Both levels were built from the frozen RTL (commit b919609) and the flow of commit f87e858: the
partition as in run 006 with its chains stitched, and the top as in run 010 with the repair on
routed wires. Each was signed off whole, the partition first at six jobs and the top at ten, each
with ``--record``. The top took 12 minutes, since the partition's GDS, signed off on its own, is
a black box in the top's DRC and LVS::

   SIGNOFF PASS wf_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rize_wf: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ======================  ======================
figure                                 ``wf_beam``             ``rize_wf``
=====================================  ======================  ======================
setup WNS, func slow (ns)              +0.790                  +0.475
hold WNS, worst corner and mode (ns)   +0.046                  +0.062
clock latency, mean, slow (ns)         1.47                    3.93
clock skew, slow (ns)                  0.22                    0.50
clock slew, typical (ps)               67.7                    68.4
static IR drop                         0.068%                  0.070%
DRC markers, router violations         0, 0                    0, 0
cells after synthesis                  38,038                  11,387
placed cells                           43,499                  16,347
standard-cell area (um2)               669,855                 317,894
power, workload (mW)                   22.3                    105.5 with the partitions
lines, branches covered                100%, 99.2%             99.8%, 99.1%
mutants caught, all and control        90%, 95%                90%, 95%
=====================================  ======================  ======================

The project's own checks then ran on these files (``make flat-timing flat-timing-hold
check-targets scan-shift reset-check``), and all passed::

   flat timing: run final
     worst setup 0.448 ns, worst hold 0.039 ns, limit 0 ns
   flat timing: run 4_1_pre_repair_hold_setup_wf_beam_final
     worst setup -1.005 ns, worst hold -0.074 ns, limit 0 ns
   utilization 49.2%, limit 52% +/- 3 points (49 to 55%)
   channel u_beam0 to u_beam1: 32.16 um, limit 40 um (the same for the other two)
   hold buffers 0.48% of standard-cell area, limit under 10% (partition)
   hold buffers 1.95% of standard-cell area, limit under 8% (top)
   check_cell_list: PASS, every instance is on the approved list (both levels)
   SCAN SHIFT PASS: 4 chains (partition), 5 chains (top)
   RESET CHECK PASS: control outputs known from 4 fabric cycles into the reset to 1520 after it

Before the top's hold repair, 21 endpoints missed hold at the fast corner by up to 0.074 ns, none
of them on a path between the levels, and after it none did. Timed flat, the block keeps +0.448 ns of setup and +0.039 ns
of hold, against +0.475 and +0.062 at the top alone and +0.790 and +0.046 in the partition alone.

Not met: the specification's budget for the skew between a top register and a partition
register on a boundary path (Rize-WF specification, Hierarchy clock balance), 0.2 ns at the slow
corner and 0.1 ns at the fast one. The flat run reads 0.331 ns and 0.213 ns, worst at P3's
``scan_out[2]``, and the skew script reports it without judging it. Counting only the functional
partition pins, the worst is 0.301 ns at P3's ``out_data[15]``, and 141 of 453 pins are over the
slow budget and 134 over the fast one (read from the same run's register tables). The top's tree
alone spreads its registers by 0.50 ns, against the 0.25 ns bound given to the tree builder.
Flat setup and hold still pass with the figures above. A trial top with the tree builder's skew
bound at 0.1 ns in place of 0.25 ns read 0.45 ns of skew at the top's registers against 0.50,
took 1,411 hold buffers against 822 and failed sign-off's electrical check, so it was dropped.
Rebuilt with the bound of 0.25 ns, the top's final DEF came out byte for byte the same as the one
signed off.

A run of each level with the release bars (``--release``, into a folder of its own) then passed
as well, the partition in 21 minutes and the top in 18, with every figure equal to the recorded
ones::

   SIGNOFF PASS wf_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rize_wf: 31 passed; not applicable: frozen, rebuilt, faults

Not run: the kit's extra DRC rules and the density check, at either level. The command leaves
them out of any design of over 10,000 cells, at a release as well::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
