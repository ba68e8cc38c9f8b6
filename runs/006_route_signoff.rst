006 Routing and the first sign-off of the partition
===================================================

The partition ran from the tree of run 005 to GDS, with a repair of setup and hold on the global
routes, antenna repair, plain fill cells (fill_1 to fill_8, no decap) and extraction in the final
report. Each stage took seconds: tree and repair 31 s, global route and repair 13 s, detailed
route 12 s, final report 6 s and the GDS merge 12 s, with four threads.

Global routing ended with 52 tracks over the adjusted capacity on 52 gcell edges, none of them
short of real tracks::

   Metal3          311732         82782           26.56%             2 /  0 / 36
   Total          1568786        353451           22.53%             3 /  2 / 53
   [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 52 tracks; all have free tracks.

38 of the 40 gcells in the congestion report lie in the west half of the pin channel of the south
SRAM pair (x = 972 to 1,094 um, y = 763 to 835 um), all horizontal. The data, mask and address
nets of the pair and the outputs of its read data registers all enter that channel at its west
end, which the reserve of half the Metal3 tracks for pin access leaves a few tracks short. In a
trial global route of the earlier tree, a lower reserve over the two channels alone, set as a
region adjustment, gave more overflow, not less (161 tracks against 15), and was dropped. Since every edge still had free tracks, detailed routing was
started, and it converged::

   [INFO DRT-0199]   Number of violations = 344.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 23.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 5)

Antenna repair after detailed routing put diodes on 65 nets, and check_antennas then found none.

The first sign-off ran on an earlier layout of the same flow at eight threads. It passed timing,
DRC, LVS, IR drop and routing, and failed three checks::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  gatesim      18 of 20 items passed
           fail synth/test=registers: ... register 018 reads 0000f656, expected 00000000
   ERROR record       runs/signoff.csv has no row for wf_beam

The netlist ties scan_out low through a buffer. The flow removes buffers and then buffers the
non-constant ports at the start of global placement, and placement repair then served the tie-low
load from a neighbouring register that is constant in functional mode
(u_recon.g_entry[13].value_q[16] for scan_out[0]), so each scan output hung on a register net
with other loads and no buffer. The hook after the tree now gives every output port a buffer of
its own where it has none. This also covers the scan chain ends, which are joined to the ports
after the flow's own port buffering. The gatesim failure is not from the layout (see below), and
the record check needs a run with ``--record``, which the second sign-off made.

Second sign-off, on the layout of run 005 and this run, at the slow corner with extracted
parasitics unless noted:

=================================  ======================  ======================
                                   first sign-off          second sign-off
=================================  ======================  ======================
setup WNS, func slow (ns)          +0.811                  +0.790
hold WNS, func slow / fast (ns)    +0.320 / +0.098         +0.285 / +0.089
hold WNS, worst mode (ns)          +0.044 (shift removal)  +0.046 (shift removal)
hold buffers                       426, 0.48%              426, 0.48%
static IR drop, VDD                0.068%                  0.068%
router violations, DRC markers     0, 0                    0, 0
electrical                         fail (scan_out)         pass
gatesim registers, synth / final   fail / fail             fail / pass (testbench)
=================================  ======================  ======================

The worst hold figure is the removal check from rst_core_n to the reset synchronizer in shift
mode at the fast corner. The register latency at the slow corner is 1.28 to 1.51 ns, and the
SRAM clock pins lead its mean by 0.44 to 0.55 ns.

The second sign-off took 49 minutes at eight jobs, 36 of them in DRC with the extra rules, and
recorded the partition's figures for the record check::

   FAIL  gatesim      19 of 21 items passed, 757 s
           fail pending/final/test=registers: nothing fails under the pending row ...
   SIGNOFF FAIL wf_beam (not signed off): 27 passed; failed: gatesim

Rebuilt from the clock tree with the flow as it stands, the final DEF came out byte for byte the
same as the one signed off.

The gatesim test of the registers read RATIO (0x018) as 0000f656 where 0 is due (0000ffff from
all ones). RATIO sits in the top's register block behind a clock gate that is off during reset,
and both resets were low from time zero in the testbench, so the simulator saw no reset edge and
the register kept its random start value. The testbench now lets both resets fall after time
zero. That change landed while the second sign-off ran, after its synthesized netlist's run and
before its routed netlist's, which is why only the latter passed. A gatesim run alone then passed
on both netlists, and the pending list is empty again.

A third full run on the same layout, with the testbench change in and an empty pending list,
took 49 minutes and passed every check::

   PASS  drc          3 of 3 items passed, 2943 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wf_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Not checked here: the scan chains, which are not stitched in this layout, so shift mode holds
only each flop's own loop; and the residual global routing overflow, which was judged by the
detailed router alone.
