008 Bus stages, clock tree and the first routed top
===================================================

The top RTL now carries one distribution bus and one merge chain for each direction, so the top
was synthesized again (11,379 cells, 2,824 registers) and taken to GDS on the partition's views
from its routed database. Every stage runs in seconds up to detailed routing: global placement
25 s, clock tree and repair 8 s and global route 30 s at four threads, detailed routing 284 s at
eight.

Placement
---------

Left to the placer, the stages of the new buses stood up to 2.6 mm from the partition pins that
they feed (u_merge.u_west_far was 2,585 um from P0's out_valid). Each stage now has a placement
region in its band. The near and far stages sit over their partition's pins, the centre stages
250 um either side of the input and output registers, the distribution's pass stages midway
between the centre and the far partition, and the merge's far stages midway between the two
partitions that they join. The longest hop is now 1,504 um (u_dist.u_west_near_pass to
u_dist.u_west_far).

Three things went wrong on the way, each seen in the placement or the global route:

- Regions laid before the first global placement act as fences from its start. The register
  block's logic was pushed into both bands and the read multiplexer missed by 32 ns. The regions
  are now laid after a first placement, which is then refined.
- Only the stages' registers carry module names. With their multiplexers outside the regions,
  every data bit crossed the band twice more, and global routing overflowed by 15,915 tracks.
  Each region now also takes the cells that drive only its registers, three levels back.
- The core reset, buffered by repair as one tree, ran down a channel, along the south band, up the
  next channel and back. Recovery missed by 15 ns, and its repair heaped some 700 buffers into
  500 um of the south band. Placement now leaves the netlist alone, the south band's reset loads
  get a buffer of their own at the nearest crossing, and every net of more than 32 loads gets a
  buffer tree by location, zone by zone, before repair.

Clock tree
----------

The tree builder takes each partition clock pin with the insertion delay of the partition's
timing view. A buffer every 100 um had given 7 to 11 ns of latency, so the distance is left to the
builder and the skew is bounded at 0.25 ns. After the tree and repair, at placement parasitics::

   slow   register latency mean 3.628 ns, 3.382 to 4.091 ns over 1530 registers
   slow   u_beam0/clk_core latency 2.267 ns, 1.361 ns ahead of the registers
   fast   register latency mean 1.822 ns, 1.704 to 2.177 ns over 1530 registers
   fast   u_beam3/clk_core latency 1.241 ns, 0.581 ns ahead of the registers
   hold buffers 178, 1361 um2, 0.45% of 300231 um2 of standard cells

The partition pins lead the top's registers by 1.27 to 1.36 ns at the slow corner and 0.58 to
0.63 ns at the fast one, as the partition's own tree delays its registers. On the global routes
the same tree read 4.03 to 5.24 ns at the slow corner, and hold repair there added 731 buffers,
most of them on the port paths at the input and output registers.

Routing
-------

Global routing still overflows in the north band beside P2's pins (x = 4,200 to 4,340 um), where
the clock leaves, the hold buffers of the input register and the configuration pins of P2 meet
in the two rows along the partition edge::

   Total          1275424        297332           23.31%             9 /  3 / 1102
   [WARNING GRT-9012] ... up to 212% near (4320.0, 1540.8) um.

With Metal3 and Metal5 held back by 0.25 and 0.15, first global routes gave 4,540 to 6,708 tracks
over. The top now holds back 0.1 of Metal3 and 0.05 of Metal5, and global routing is allowed to
end over capacity. Detailed routing converged (4,386 violations at the first iteration, 0 at the
twelfth), and antenna repair added 3 diodes and one jumper after the 629 diodes at the partition
edges.

Figures
-------

=====================================  ===================  ===================
                                       run 004 (old RTL)    this run
=====================================  ===================  ===================
stage reached                          placement            GDS
longest bus hop (um)                   not measured         1,504
global route overflow (tracks)         1,307 (estimate)     1,102
setup WNS / TNS, slow (ns)             +1.778 / 0           -0.831 / -24.0
hold WNS, fast (ns)                    not measured         -0.006
router violations                      not run              0
hold buffers, share of cell area       not run              909, 2.35%
standard-cell area (um2)               274,492              311,084
=====================================  ===================  ===================

The routed slack is sign-off's, from ``--only slack,electrical`` on the final DEF::

   fail recovery/func/slow_1p08V_125C: -0.83107 ns, u_core_rst_sync.held$_DFF_PN0_/Q to
        u_dist.u_east_centre.out_data[13]$_DFFE_PP0P_/RESET_B; 54 of 2824 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.36489 ns, res_ready to u_merge.u_output.out_data[10]
   fail hold/func/fast_1p32V_m40C: -0.006046 ns, scan_in[0] to u_cfg_xfer.source_data[7]/SCD
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst _11605_/Y 339.3 fF (at most 300)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0] ... scan_in[3]

The reset paths still run through chains of single-load repair buffers, some of them buf_1,
between the tree's own buffers. The scan inputs are joined to the chains after the flow has
buffered the ports, like the scan outputs, which now get a buffer of their own.

Not run: the rest of sign-off (DRC, LVS, IR drop, clocks, equivalence and the benches) and the
flat timing script. The tree's largest register slew was 254 ps at the slow corner, so the clock
slew limit of 150 ps at typical is not yet known to hold.
