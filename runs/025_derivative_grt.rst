025 Full-rate derivative: the partition's global-route overflow
===============================================================

The derivative's partition ended its global route over capacity in run 024, which detailed
routing cleared. The specification judges a floorplan before detailed routing by a global route
without overflow, so we tried to remove it before the release layout, at placement and global
route only, with at most three attempts. None ended without overflow. The best leaves one
track over on one gcell edge, against seven, and the release keeps run 024's layout.

The base here is run 024's layout, built again from commit 81d2457 with equal GDS (gds_digest
``97843eaa...``). Each attempt is a partition layout from the floorplan on, in a build folder of
its own, with the netlist of run 024.

Cause
-----

The flow's global route after the tree, and again after each repair, ends with::

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (489.6, 835.2) (518.4, 864.0) um: 102% of what detailed routing can fill
   Metal2          165747         74503           44.95%             0 /  1 /  6
   Metal4          393229        127833           32.51%             0 /  1 /  1

Run 024 gave this as 12 tracks in 7 gcells, which is the count of the incremental route after
timing repair before its own reroute passes (GRT-0752); by that count the attempts below end at
1, 3 and 3. The tables here give the edges over after the reroute (GRT-9010). Every entry of the congestion report is
one track over, six of them on vertical Metal2 edges with 10 tracks left by the layer
adjustment of 0.65, all between x = 518 and 597 um and y = 792 and 842 um.

``make VARIANT=fr wf_beam-pin-density`` counts signal pins in 28.8 um tiles of the
global-route database. The tile at (489.6, 835.2) um is the densest of 2,223 with 200 pins, and the window
over the overflow (489.6 to 604.8, 806.4 to 864.0 um) holds 280 cells, 76 ``a21oi_1``, 50
``nand3_1``, 48 ``o21ai_1``, 33 ``inv_1``, 25 ``nand2_1`` and 21 ``a21o_1`` among them: the
sample-pair multiplexers of the projection. They fill 41% of the window, at the placement target
of 0.40, so the placer sees nothing wrong by area, while their pins crowd Metal2. Two branch
buffers of the tree stand in the window as well (``clkbuf_2_1__f_clk_core`` at (524.6, 837.3)
and a gated branch at (560.4, 837.3)). A plain global route of the tree's database without the
tree's non-default rule ends 3 edges over against 5 (``flow/common/grt_probe.tcl``), so the
clock wires add to the crowding but do not make it.

The placer's own routing estimate put the top 1% of gcells at 0.937 of its target of 1.0
(GPL-0047), before the tree and the repairs, which then add the rest.

Attempts
--------

Each attempt changed only the derivative's partition settings.

1. **Placer target 0.9.** ``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9`` makes the
   routability-driven placement swell cells wherever its estimate exceeds 90% of capacity, which
   leaves the tree and repair a margin everywhere.
2. **Density cap on the cluster.** A partial placement blockage of 30% over (480, 775) to
   (610, 875) um during global placement, removed before detailed placement like the pin
   channels' caps.
3. **Both.** The cap for the cluster and the target of 0.9 for the rest.

======================  =================  =============  ===============================  =========  =========  ============  ===========
attempt                 placer estimate    global route   edges over, where                setup      hold       hold          utilization
                        (top 1% / target)  demand         (after the last repair)          slow (ns)  fast (ns)  buffers
======================  =================  =============  ===============================  =========  =========  ============  ===========
run 024 layout          0.937              399,276        7 (x 518 to 597, y 792 to 842)   +0.680     +0.039     368 (0.41%)   52.4%
1, target 0.9           1.041, 1.004       399,864        1 (482 to 490, 850 to 857)       +0.967     +0.087     188 (0.21%)   52.3%
2, cap 30%              0.891              400,263        1 (878 to 886, 785 to 792)       +0.797     +0.092     262 (0.29%)   52.3%
3, cap and target 0.9   0.990 (0.891)      400,263        1 (878 to 886, 785 to 792)       n/a        n/a        n/a           n/a
======================  =================  =============  ===============================  =========  =========  ============  ===========

Slacks and hold buffers are the flow's final report on its own extraction after detailed
routing (not sign-off), utilization is the project's script on the routed DEF, attempt 3 was not routed, and detailed
routing ended with no violation in both routed attempts. Boundary skew was not measured.

Attempt 1 swelled the cells at the cluster; its first global route ended 2 edges over and the
last one 1, a Metal2 edge at the cluster's west side. Attempt 2 emptied the cluster (97 cells
left in the window, 13% of it) and moved the last edge over to the west mouth of the south SRAM
pair's pin channel, where run 024's route after timing repair already had one edge at capacity
on the buffer's address and read-data nets. In attempt 3 the cap had already brought the
placer's estimate to 0.891, under the new target, so no cell swelled and the layout came out
equal to attempt 2's (same demand and the same edge). This could have been seen in attempt 2's
estimate before the run.

Result
------

No attempt ends the global route without overflow, so the release keeps run 024's layout and
the item stays open: best figure one track over on one gcell edge (attempts 1 to 3), cause the
pin density of the sample-pair multiplexers on Metal2 edges of 10 tracks, which the placer's
estimate before the tree does not see. The top's global route of run 024 ends without overflow.

Not tried, since three attempts were spent: a target under the estimate that the cap leaves
(attempt 1's swelling together with the cap), cell padding on the multiplexer masters, and the
branch buffers' positions. Attempt 1 also gave the partition more setup slack and fewer hold
buffers in the flow's report, which sign-off has not judged.

Rebuild
-------

The attempts' settings are not committed. Each was a copy of the derivative's partition
settings with one of these lines in the placement section, the cap by
``odb::dbBlockage_create`` and ``setMaxDensity 30`` in the SRAM placement step::

   export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
   export PLACE_DENSITY_CAPS = 480 775 610 875 30

The pin counts come from::

   make VARIANT=fr wf_beam-pin-density PIN_DENSITY_WINDOW="489.6 806.4 604.8 864.0"
