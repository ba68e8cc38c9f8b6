014 The kit's extra DRC rules and density
=========================================

The sign-off command leaves the kit's extra rules (``sg13g2_maximal.drc``) and its density rules
(``density.drc``) out of any design of over 10,000 cells, at a release as well, and no run had
read them. ``make extra-drc`` runs both decks with KLayout in deep mode at four threads on each
level's final GDS and counts the markers by rule and cell (``build/extra_drc/LEVEL/summary.tsv``).

Run 011's layouts
-----------------

On the GDS of run 011 (two MACs, no fill), run side by side::

   level    deck     time       peak     markers
   wf_beam  extra     69.9 min  3.5 GB    0
   wf_beam  density    5.7 min  1.4 GB   50
   rize_wf  extra    110.2 min  5.4 GB    0
   rize_wf  density   56.0 min  1.9 GB  295

The extra rules found nothing at either level. Every density marker was the design's: no level
had any fill. The partition's logic area read Metal1 21%, Metal2 6.1%, Metal3 8.5%, Metal4 7.2%
and Metal5 5.7%, and the whole partition::

   layer      wf_beam   rize_wf   limits
   Activ      32.72%    31.96%    35 to 55%
   Metal1     24.96%    23.96%    35 to 60%
   Metal2     13.42%    12.30%    35 to 60%
   Metal3     16.02%    15.38%    35 to 60%
   Metal4     16.56%    15.23%    35 to 60%
   Metal5      6.77%     8.56%    35 to 60%
   TopMetal1   8.09%     8.30%    25 to 70%
   TopMetal2   0.00%     0.00%    25 to 70%

The markers were the global minimum of each layer (AFil.g, M1.j to M5.j, TM1.c, TM2.c) and the
800 x 800 um windows under 25% (M1Fil.h to M5Fil.h: 5, 9, 8, 8 and 12 in the partition; 40, 65,
55, 55 and 72 at the top).

Both levels now fill Metal1 to TopMetal1 by the flow platform's fill rules (2 x 5 um shapes,
1.2 um apart, 1.0 um from other shapes). TopMetal2 gets no fill, since it is left to chip power.

The one-MAC partition with fill
-------------------------------

On the partition of run 012 with its fill (the GDS that sign-off then passed again, with the
same figures)::

   wf_beam  extra     62.2 min  3.2 GB    0
   wf_beam  density    7.6 min  1.2 GB   26

   layer      density   limits
   Activ      32.83%    35 to 55%
   Metal1     26.22%    35 to 60%
   Metal2     22.26%    35 to 60%
   Metal3     25.68%    35 to 60%
   Metal4     29.37%    35 to 60%
   Metal5     34.43%    35 to 60%
   TopMetal1  39.68%    25 to 70%
   TopMetal2   0.00%    25 to 70%

The fill clears TopMetal1 and most of the 800 um windows (M1Fil.h to M4Fil.h: 4, 8, 4 and 3 left,
M5Fil.h none), but the platform's fill pattern covers at most about half of the free ground, and
the global minimum of 35% is still missed on Activ and Metal1 to Metal5; TopMetal2 is the chip's.
The extra rules, which include the filler rules, still find nothing. Reaching 35% needs a denser
fill than the platform's rules and an Activ fill outside the cell outlines; neither is built, and
the density markers are listed as open.

The final top with fill
-----------------------

On the top of run 013 (the GDS that sign-off passed, holding the filled partition)::

   rize_wf  density   32.7 min  1.6 GB  100

   layer      density   limits
   Activ      31.99%    35 to 55%
   Metal1     25.78%    35 to 60%
   Metal2     22.86%    35 to 60%
   Metal3     26.24%    35 to 60%
   Metal4     29.41%    35 to 60%
   Metal5     34.89%    35 to 60%
   TopMetal1  38.69%    25 to 70%
   TopMetal2   0.00%    25 to 70%

The 800 um windows under 25% fell from 287 to 93 (M1Fil.h 22, M2Fil.h 34, M3Fil.h 22, M4Fil.h 15,
M5Fil.h none), and the global minimum is missed as in the partition. The extra deck on this GDS
had not ended when these records landed (it took 110 minutes on run 011's top), so the final top
is not judged on the extra rules; the partition it holds and run 011's top had none.
