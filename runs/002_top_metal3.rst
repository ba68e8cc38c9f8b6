002 Metal3 reserve at the top
=============================

The partition holds back half of Metal3 in global routing, which leaves room for pin access
among dense logic. The top's bands are about a fifth full of cells and carry the buses along the
strip on Metal3 and Metal5, its only free horizontal layers. The top now has its own global
routing settings, with Metal3 held back by 0.25 instead of 0.5. Metal2, Metal4 and Metal5 are as
in the partition. The congestion estimate now takes each level's own settings.

=================================  ===============  ===============
top, global placement              run 001          after
=================================  ===============  ===============
WNS / TNS (ns)                     +0.778 / 0       +0.637 / 0
overflow, total (gcells)           9,131            5,599
Metal3 overflow (gcells)           6,350            2,276
worst gcell (tracks over)          20               13
=================================  ===============  ===============

::

   Metal3          296081         97927           33.07%             8 /  0 / 2276
   Total          1008088        216880           21.51%            13 /  6 / 5599

The north band above P1 still overflowed by up to 13 tracks, so the band itself had to grow
(run 003). A larger share of the remaining overflow now lay over the partitions themselves,
where no capacity exists: the unbuffered clock, the reset and scan nets between the two bands
were drawn straight across an abstract instead of round it through a channel. These are artifacts
of the estimate before the clock tree and buffering.
