003 Bands of 15 rows
====================

Each band grew from 13 rows (49.14 um) to 15 rows (56.7 um), about 36 more Metal3 and Metal5
tracks along the strip. To keep the strip at 4.5:1 the partition became shorter and wider at the
same core area, and pitch and channel were derived again: 24 pitches of 73.92 um, a channel of
32.16 um and an outline of 1,741.92 x 1,504.44 um. Stripes start at x = 20.88 um, so the channel
stripe is again in the middle of the channel. The top's outline check now holds the strip to
4.5 within 0.01, and it failed on the 13-row partition with these bands (aspect 4.459).

The partition floorplan check gained two checks: every TopMetal1 supply stripe reaches both
edges, and the width plus a channel of 20 to 40 um is a whole number of pitches. Both were seen to
fail, on a copy of the placed partition with the old width (channel 44.16 um) and on one whose
stripes stop at the core.

=================================  =====================  =======================
                                   run 002                after
=================================  =====================  =======================
partition outline (um)             1,732.8 x 1,512.0      1,741.92 x 1,504.44
strip (um)                         7,282.08 x 1,617.84    7,314.24 x 1,625.40
partition WNS / TNS (ns)           +0.085 / 0             -0.084 / -0.406
partition overflow (gcells)        not taken              155
partition utilization, placed      48.5%                  48.5%
top WNS / TNS (ns)                 +0.637 / 0             +0.907 / 0
top overflow, Metal3 (gcells)      5,599, 2,276           707, 301
worst gcell (tracks over)          13                     6
=================================  =====================  =======================

::

   Metal3          322075         96371           29.92%             3 /  0 / 301
   Total          1088507        208297           19.14%             6 /  2 / 707

The partition's placed slack went from +0.085 to -0.084 ns. The worst paths run from the
buffer's macro select (u_ens_buf.tag_macro[4]) to the sample pairs of the projection
(u_proj.g_sample_pair[0..7].pair_value[41]). Placement repair has not run at that point, and a change of this size is
within what a new outline does to timing-driven placement, but it is the partition's first
negative figure and is left for the repair steps to confirm.

The top figures of this run are not kept. The picture showed no cells in either band above P3.
The flow's macro placer lays a soft blockage of the macro halo round each fixed partition, and for
P3, which ends on the die edge, the blockage covered both bands over its whole width. The
distribution and merge stages of beam 3 were then placed west of P3. Run 004 removes it.
