004 Halo and placement density at the top
=========================================

The macro halo is now kept from the macro placer (zero halo), and the rows keep their own halo of
20 um beside each partition and one row along the bands, as in the partition. Without the halo's
soft blockages the band cells clustered round the input register and the partition pins at the
flow's target density of 0.6, and congestion and slack became worse than in run 003. We swept the
target density of global placement, all else as in run 003.

========  ==========  ==========  =========  ===============  ===========
density   WNS (ns)    TNS (ns)    overflow   Metal3 overflow  worst gcell
========  ==========  ==========  =========  ===============  ===========
0.6       -0.854      -2.397      5,175      1,938            12
0.5       +0.914      0           2,617      1,163            10
0.45      +0.972      0           1,185      375              7
0.4       +1.778      0           1,307      399              6
0.3       -64.573     -3,975.6    24,011     6,630            11
========  ==========  ==========  =========  ===============  ===========

At 0.6 the worst path was the reset recovery from the core reset synchronizer to the input
register (-0.854 ns), with the reset net still unbuffered; clk_core itself had +0.300 ns. At 0.3
placement spread the cells over the whole strip. We took 0.4, which gave the best slack and the
smallest worst gcell. Every band, P3's included, now holds cells.

Final figures at global placement, slow corner, functional mode::

   slow corner setup after global placement
   worst slack max 1.778
   tns max 0.000

   Metal2          116357         29689           25.52%             0 /  1 / 315
   Metal3          322075        121984           37.87%             3 /  0 / 399
   Metal4          333217         45794           13.74%             0 /  1 / 119
   Metal5          295337         68443           23.17%             3 /  0 / 471
   TopMetal1        21521           321            1.49%             0 /  1 /  3
   Total          1088507        266231           24.46%             6 /  3 / 1307

The worst endpoint is the raw core reset into u_beam0 (+1.778 ns against its 4.0 ns bound). The
worst clk_core path ends at u_dist.gen_beam[0].u_near.skid_valid (+2.387 ns). Top cells take
274,492 um2, 20.3% of the core outside the partitions.

What still overflows:

- The north band above P1 holds 747 of the 1,307 (worst 6 tracks, all in the gcell row along the
  die edge between x = 2,770 and 3,230 um). At x = 2,600 um, 155 nets cross the band: the far
  and near stages of beam 0 (38 nets), the far stage of beam 1 (18), P1's configuration and input
  pins (29), scan enable (6), and the configuration broadcast and the output multiplexers of the
  pipeline stages. In the 20 worst gcells the nets are the bf_data ports (27), the stages of
  beams 0 and 1 (61), their multiplexers, and scan enable. One bus per direction, carrying
  the samples of beams 0 and 1 together with their beam number, would take about 35 nets off
  every cut west of the input register.
- 364 gcells over the partitions, where nothing can route: the scan enable buffer chain and the
  beam-order error toggle are drawn straight across P0 to P2 between the bands and the west end.
  These nets will have to go round through the channels once they are buffered for good.

Not checked: hold, the clock tree, routing and DRC. Placement density was judged on one placer
seed, and the spread between 0.4 and 0.5 suggests that the result varies by a few hundred gcells
from run to run.
