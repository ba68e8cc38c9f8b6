Run 027: spare cells in the full-rate derivative
================================================

We laid the derivative out four times with the spare clusters of the specification (section
"Spare cells and metal-only changes"), on release 2.0's floorplan, at eight threads. Each pass
mended what the one before showed. Release 2.1 was not reached: no layout of this run has been
signed off at both levels, and neither the record runs nor the release run were made.

Passes
------

1. **Commit 87af082.** Partition: 19 clusters, 456 cells, 7,239.46 um2; chains of 1,240 flops
   (1,230 and 1,231 before). Top: 24 clusters, 588 cells, 9,775.99 um2; chains of 400/399 and
   1,304. Global route: partition 7 tracks over on 7 gcell edges, as in run 025; top without
   overflow. A partition sign-off run without the record gave 29 passed and failed
   ``constrained``::

     fail endpoints/func: 33 endpoints are unconstrained: u_autocorr.lag1_re[6]$_DFFE_PP_/SCD, ...
     fail endpoints/shift: 33 endpoints are unconstrained: ...

   The timer takes the tied-low enable of each spare clock gate as a constant and stops the clock
   at the gate, though the gate passes it in shift through its test enable, so the scan inputs
   after the spare flops were launched by unclocked flops. The equivalence, structure, crossings,
   LVS, DRC, antenna and IR checks passed with the spares present. The spare distance check found
   ``spare_c17_dff_clk_core_1`` resized to ``sdfrbpq_2`` by the tree's repair, and 36 clk_fabric
   flops of the top over 400 um (the register block spills into both bands up to x = 470 um, and
   the core-reset capture flop stands at x = 2,211 um in the north band).
2. **Commit 04bb4a6.** The constraints time the spare gates open (a case value of 1 on each
   tied-low enable), the spare flops and gates are held from the port buffers on, the top's
   clusters at x = 550 um and the north one at 2,350 um hold flops of clk_fabric, and the
   sample-pair multiplexers' masters get a site of padding at legalization. The padding was tried
   once, at global route, before it was taken: 2 tracks over on 2 edges against 7, setup at global
   route +0.831 against +0.961 ns. With the other changes the partition ended 3 tracks over on
   3 edges. A partition sign-off run with the record was stopped after 13 passed checks, because
   the spare flops' resets were found wrong (pass 3); its record lines were not kept.
3. **Commit 127f358.** The spares had taken the reset of the nearest flop on the clock's root net,
   and in 14 of the partition's 19 clusters that flop had its reset on a tie cell. They now take
   the nearest driven reset, and the spare distance check fails a tied one. A partition sign-off
   run without the record failed ``crossings``::

     fail reset/rst_core_n: rst_core_n to spare_c12_dff_clk_core_0: stage 1 of 2 (spare_c12_dff_clk_core_0)
     must feed one flip-flop of its own clock and nothing else, and feeds nothing, ... and 1 more

   The nearest driven reset of clusters c12 and c13 was a synchronizer's first stage, which takes
   the raw ``rst_core_n``. The run was stopped there.
4. **The commit after 127f358.** The reset is traced back through buffers, and a net that reaches
   a port or a tie cell is passed over. Only the partition was laid out again. There the spare
   distance check passed (19 of 19 clusters complete, worst flop 364.35 um, spare area
   7,239.456 um2 or 0.2971 points), global route ended 5 tracks over on 5 edges (setup +0.882,
   hold +0.101 ns at global route), and sign-off's ``crossings``, ``constrained`` and ``equiv``
   passed (``--only``, 202 s, PARTIAL as such runs are). The full partition sign-off and the top's
   layout on the new partition were not run.

Figures of pass 3
-----------------

====================================  ========================  ==========================
figure                                partition                 top
====================================  ========================  ==========================
clusters, complete                    19, 19                    24, 24
spare cells, area                     456, 7,239.456 um2        597, 10,249.5456 um2
share of the core                     0.2971 points (max 0.4)   0.0913 points (not judged)
worst flop to cluster                 363.17 um                 460.32 um (clk_fabric)
flops over 400 um                     0 of 4,922                3 of 2,847
global route before detailed routing  3 tracks on 3 edges       5 tracks on 5 edges
setup / hold at global route (flow)   +0.875 / +0.100 ns        +0.962 / +0.057 ns
cell area (flow report)               1,282,083 um2             10,241,301 um2
====================================  ========================  ==========================

The top's three far flops are ``u_cfg_xfer.u_marker_sync.meta`` and its neighbours in the north
band, 460 um from n550 after the new clusters moved them. The top's global route ends 5 tracks
over on 5 edges, where pass 1 had none, and that was not traced.

Metal-only ECO stage
--------------------

The stage (``make VARIANT=fr eco-LEVEL ECO_PATCH=...``) was run with hand-made patches on the
layouts of pass 1 at four threads.

=========================  =================================  =================================
figure                     partition                          top
=========================  =================================  =================================
pins moved, spares used    8, 4 (c07)                         8, 4 (w1, clk_fabric)
nets rerouted              7                                  7
cells changed              0 of 213,637                       0 of 118,365
fill shapes out / in       670 / 598                          225 / 230
setup slow, before/after   +0.845 / +0.845 ns                 +1.240 / +1.240 ns
hold fast, before/after    +0.091 / -0.022 ns                 +0.083 / +0.083 ns
stage alone / whole        7 s / 71 s                         4 s / 54 s
``frozen`` at sign-off     PASS                               PASS
=========================  =================================  =================================

Cells changed counts added, moved, removed and resized cells. The ``frozen`` check kept base
layers, pins and outline. The partition's hold miss runs from the used spare flop's Q into the next chain flop's scan
input. The flow had seen that flop unclocked, for the reason found in pass 1, so hold repair left
the path alone; pass 2's constraints give the flow that path, which has not been run through the
stage since. Sign-off's ``frozen`` check counts 8 rerouted nets where the stage's own comparison
counts 7. Five bad patches (a flop's clock pin, a cell that does not exist, a patch that adds a
cell, a gated clock net, a tie cell taken off its loads) and two bad layouts fail. The spare
diodes have not been needed in any run, so the antenna repair by diodes is untested.

Trials
------

The trials are kept as patches outside the release RTL (``eco/trial``). In the partition, bit 31
of RATIO takes the amplitude test out of the blood flag; the top passes only bits 15:0 of that
register, so the locked testbench cannot set it. At the top, OUT_SHIFT bits 9:8 mask the marker
and beam-order errors; the testbench writes only 0, 3, 4, 5, 9 and 0x35 there. The locked
testbench passes on both trial RTLs (11 and 12 runs). The tests beside it fail on the released
RTL ("128 gates flagged, expected 0"; "register 008 reads 00000001, expected 00000000") and pass
on the trials. The derived patches use 1 NOR2, 2 MUX2, 1 inverter and 1 flop in c07 (partition)
and 2 NOR2, 2 MUX2, 2 inverters and 2 clk_fabric flops in w3 (top). They were derived on an
earlier layout and name its nets, so they must be derived again on the final one. Neither trial
has been through the stage or a sign-off run.

Not run
-------

Record runs, the release run, the kit's extra rules and density deck, the fill bound, the run
comparison, the hand-off, the scan shift simulation and the four-state reset check on a layout
with spares, the boundary skew script, and release 1.1's rebuild at the new head against run
020's GDS. Release 1.1's constraints and hooks changed in this run (the spare gates' case values,
the padding and spare steps, which do nothing without the derivative's settings), so that
rebuild is owed before any release.
