017 The kit's extra rules and density on the release GDS
=========================================================

The sign-off command leaves the kit's extra rules out of a release of over 10,000 cells and
checks no density, so run 016's ``drc`` check judged the main deck alone. ``make extra-drc``
ran the kit's extra deck (``sg13g2_maximal.drc``) and density deck (``density.drc``) with
KLayout in deep mode, four threads a deck, on each level's final GDS of run 016, in the release
clone of commit ff22edf (2026-12-23, 00:26 to 02:17 UTC, two or three decks side by side). Each
deck's table names the GDS it read by its sha256, which is that of run 016's GDS::

   level    deck     time      peak     markers  GDS sha256
   wf_beam  extra    52.3 min  3.3 GB     0      f80225be55c9fe86...
   wf_beam  density   6.3 min  1.2 GB    26      f80225be55c9fe86...
   rize_wf  extra    96.2 min  4.1 GB     0      5510fc17284c71be...
   rize_wf  density  28.6 min  1.6 GB   100      5510fc17284c71be...

Extra rules
-----------

No marker at either level: the 272 rule categories of the extra deck found nothing in the final
partition or in the final top with its four partitions, fill included. This closes the extra
rules, which had run to their end only on the partition and on run 011's top (run 014).

Density markers by rule
-----------------------

::

   rule      wf_beam  rize_wf  rule text
   AFil.g       1        1     Min. global Activ density 35%
   M1.j         1        1     Min. global Metal1 density 35%
   M2.j         1        1     Min. global Metal2 density 35%
   M3.j         1        1     Min. global Metal3 density 35%
   M4.j         1        1     Min. global Metal4 density 35%
   M5.j         1        1     Min. global Metal5 density 35%
   TM2.c        1        1     Min. global TopMetal2 density 25%
   M1Fil.h      4       22     Metal1 and filler coverage under 25% in an 800 x 800 um window
   M2Fil.h      8       34     the same on Metal2
   M3Fil.h      4       22     the same on Metal3
   M4Fil.h      3       15     the same on Metal4
   total       26      100

Densities::

   layer      wf_beam   rize_wf   limits
   Activ      32.83%    31.99%    35 to 55%
   GatPoly    25.09%    24.84%    at least 15%
   Metal1     26.22%    25.78%    35 to 60%
   Metal2     22.26%    22.86%    35 to 60%
   Metal3     25.68%    26.24%    35 to 60%
   Metal4     29.37%    29.41%    35 to 60%
   Metal5     34.43%    34.89%    35 to 60%
   TopMetal1  39.68%    38.69%    25 to 70%
   TopMetal2   0.00%     0.00%    25 to 70%

The markers and densities are those of run 014 on the same layouts. They stay open: the flow
platform's metal fill (2 x 5 um shapes, 1.2 um apart, 1.0 um from other shapes) covers about half
of the free ground, so the global minimum of 35% is missed on Activ and Metal1 to Metal5, and
TopMetal2 has no fill since it is the chip's, for its power grid. Meeting them needs a denser
metal fill and an Activ fill outside the cell outlines, neither of which is built.
