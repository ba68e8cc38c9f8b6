021 Full-rate derivative: outline and trial
===========================================

The derivative builds the frozen RTL with ``WF_NUM_MACS = 2`` (Rize-WF specification, Full-rate
derivative). We synthesized both levels at two MACs, derived a first partition outline from
that synthesis and release 1.1's growth, and ran a trial layout of both levels on it at eight
threads (``make VARIANT=fr``, from commit 1bcde0c with the settings then in the working tree).
The trial was judged at placement and global route, and the partition was also routed to GDS
to measure its growth. The derived outline and the layout settings that came out of the trial
are run 022's.

Synthesis
---------

==========  =======================  =======================
level       one MAC (release 1.1)    two MACs
==========  =======================  =======================
partition   28,277 cells, 4,508      38,042 cells, 4,922
            registers, 456,530 um2   registers, 556,377 um2
            without the SRAMs        without the SRAMs
top         11,407 cells             11,414 cells
==========  =======================  =======================

The synthesis estimate met the clock with 0.04 ns to spare in the partition, on the
autocorrelation's products (0.13 ns at one MAC).

First outline
-------------

From release 1.1's growth over the scan netlist (8.85%, run 020) the partition core came to
2,469,209 um2, and the strip equation gave 1,709.76 x 1,474.20 um with a channel of 29.76 um
at a supply pitch of 72.48 um (51.8% planned).

Partition trial
---------------

::

   placed, before repair            -1.138 ns   (scan hop of u_autocorr.previous_q[5] to a
                                                 read data register 400 um away, 0.275 pF)
   clock tree, after repair         +0.746 ns setup, +0.102 ns hold (fast)
   global route                     +0.806 ns setup, +0.100 ns hold (fast)
   routed                           +0.567 ns setup, +0.100 ns hold (fast)
   global route overflow            5 tracks after repair, 11 gcells
   utilization, routed              51.3% (673,289 um2 of cells, 43,670 cells)

The worst placed path is a scan hop, which repair buffers. The overflow, one track over on each
edge, lies in the sample pairs' read multiplexers of the two lanes and at the west mouth of the
south SRAM pair. The routed cells grew only 7.2% over the scan netlist, so the partition stood
0.3 points over the utilization floor, and the outline was derived again from these cells
(run 022).

Top trial
---------

The top was placed on the trial partition's views. With the beamformer and result ports at the
die's centre as in release 1.1, the global route ended 185 tracks over, all in the north band
between x = 3,400 and 4,000 um, east of the ports::

   overflow: 185 tracks on 101 gcell edges
     north band     horizontal x  3400 to  3600 um:   67 tracks
     north band     horizontal x  3600 to  3800 um:  106 tracks
     north band     horizontal x  3800 to  4000 um:    8 tracks

``flow/common/cut_nets.tcl`` counted 186 nets across the north band 364 um east of the ports
and 127 at the same distance west. The difference was the distribution's input register and
line control (``u_dist.head``, ``skid``, ``gate``, ``pulse`` and others), which had no region
and sat 300 to 1,200 um east of the ports, near the die's centre, pulled there by the start
of global placement. Partition 2's pins stood 517 um east of the die's centre and partition 1's
1,223 um west, the lean that run 015 diagnosed in release 1.1.

Three changes followed, each judged at global route:

=========================================================  ==========================
change                                                     top global route overflow
=========================================================  ==========================
ports at the die's centre (release 1.1's plan)             185 tracks
ports midway between partitions 1 and 2's input pins,      not judged: the region was
input register and line control given a region there       pushed 1,400 um east by the
                                                           centre stages beside it
as above, centre stages 360 um out, result ports midway    0 after repair (265 at the
between the output pins, merge control with the output     first pass)
register
=========================================================  ==========================

With the last, the top's placed slack was -0.215 ns (the core reset's fanout before repair),
and at global route +0.809 ns setup and +0.085 ns hold at the fast corner.

Review
------

The plan, with the trial's outline, was then reviewed against the requirements and the locked
limits alone (Rize-WF design review, D1 to D12). The partition's trial had already been routed;
no routing of the outline of run 022 came before the review.

Not run
-------

No sign-off check ran on the trial layout.
