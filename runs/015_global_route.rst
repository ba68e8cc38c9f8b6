015 The top's global route overflow
===================================

Run 013's top entered detailed routing with 528 tracks of global-route overflow, where the
partition has none. This record says where the overflow lies, what causes it, what was tried,
and why detailed routing clears it. The layout read here is the top rebuilt at commit ff22edf
from an empty build folder in the development checkout: its final GDS has the sha256 of run
013's (``9fef3465...``), so it is run 013's layout, and its global route is run 013's.

Where it lies
-------------

``scripts/congestion_map.py`` reads the router's congestion report of the global route stage
(``5_1_grt``, before repair) and draws each gcell edge over capacity on the placed top: yellow
1 to 2 tracks over, orange 3 to 4, red 5 and more. Partitions are grey, their signal pins blue
and the top's cells green.

.. image:: figures/015_overflow_strip.png
   :width: 100%
   :alt: Overflow of the top's global route over the whole strip

.. image:: figures/015_overflow_window.png
   :width: 100%
   :alt: Overflow in the north band, x 3,300 to 4,700 um

Its summary::

   overflow: 528 tracks on 300 gcell edges
     north band     horizontal x  3000 to  3200 um:    1 tracks
     north band     horizontal x  3600 to  3800 um:   19 tracks
     north band     horizontal x  3800 to  4000 um:  160 tracks
     north band     horizontal x  4000 to  4200 um:  273 tracks
     north band     horizontal x  4200 to  4400 um:   32 tracks
     north band     horizontal x  4400 to  4600 um:   15 tracks
     north band     vertical   x  3800 to  4000 um:    1 tracks
     partition rows horizontal x  3800 to  4000 um:    5 tracks
     partition rows horizontal x  4000 to  4200 um:   22 tracks
   worst edge: horizontal, capacity 27, usage 32, at (4039.2, 1461.6)

All of it is horizontal (Metal3 355 tracks, Metal5 172, Metal2 1 in the flow's report), and all
of it is in the north band over partition 2's north pins (``in_*`` at x = 3,898 to 3,935 um,
``cfg_*`` at 4,020 to 4,059 um), in the stretch between the band's centre and those pins. The
south band, the channels, the west register block and the other partitions' pin edges have
none. The 27 tracks in partition rows are in the gcell row that holds the partitions' top edge
(y = 1,454.4 to 1,461.6 um), 2.5 um of which is band. Every overflowing edge is 1 to 5 tracks over a capacity of 21
to 27, and the overflowing edges stand in columns 36 um apart, the pitch of the TopMetal1
supply stripes.

What causes it
--------------

Demand. ``flow/common/cut_nets.tcl`` counts the nets whose global route runs on Metal3 or
Metal5 across a vertical cut of the north band, and names each by the registers, partition pins
or ports that it joins through buffers. At partition 2's pins (x = 4,000 um) 239 nets cross; at
partition 1's pins (x = 2,300 um), where the band has no overflow, 183 cross::

   x = 4,000 um (239 nets)                                  x = 2,300 um (183 nets)
    34  u_dist.u_east_centre -> logic                         35  u_dist.u_west_centre -> logic
    34  u_dist.u_east_centre -> logic, u_east_centre          30  u_dist.u_west_centre -> logic, u_west_centre
    34  logic -> logic                                        21  logic -> logic
    19  u_dist.u_east_near -> logic, u_east_near               6  u_dist.u_west_near -> logic, u_west_near
     9  logic -> u_dist.u_east_near                             8  logic -> u_dist.u_west_near
    38  u_cfg_xfer.cfg_* (configuration buses)                 33  u_cfg_xfer.cfg_* (configuration buses)

The east half of the distribution is cramped. The clock and input pins stand at the north
centre (x = 3,419 um), and partition 2's pins lie only 480 um east of them, against 1,177 um
from the centre to partition 1's pins, since all four partitions stand in R0 with their pins at
their west end. The stage regions of ``flow/rize_wf/stages.tcl`` therefore put the east centre
stage (x = 3,526 to 3,813 um) and the east near stage (3,813 to 4,095 um, 231 cells) side by
side, the near stage right over partition 2's pins, where the west near stage stands 930 um
from the west centre stage. At the cut, the band carries the hop between the two stages, the
near stage's own logic, both partitions' configuration buses and the trunk, about 56 nets more
than at partition 1.

Capacity. ``flow/common/grt_probe.tcl`` runs the global route of the clock-tree database again
with one thing taken away, to weigh it (a plain global route, without the flow's incremental
repair, so the first row reads 498 where the flow's reads 528)::

   probe                                           overflow  Metal3  Metal5
   as built                                        498       326     171
   the trunk's double width and spacing dropped    470       323     145
   the supply via stacks in the north band removed 392       271     119
   the Metal5 supply stripes in the north band     214       122      92
   removed

The north band is 52.9 um high. Its three Metal5 supply stripes (2.0 um wide, 22.68 um pitch)
take about 15 of its 126 Metal5 tracks, and the via stacks from the Metal1 rails to the 3.0 um
TopMetal1 stripes, one at every rail in every stripe, put a 3.0 x 0.44 um pad on each of
Metal2 to Metal5, which the global route takes off the capacity of the gcell it stands in.
The pin pitch is no cause: partition pins are on Metal4 and leave the band vertically. The
blockages over the partitions are no cause either, since the top does not route over them.

What was tried
--------------

Each try changed one setting of the stage regions in ``flow/rize_wf/stages.tcl`` and ran the
top from the netlist to the global route at eight threads (about 50 s). None was kept; to
repeat one, set the value in that file.

====================================================  =====================
change                                                overflow
====================================================  =====================
none (run 013)                                        528
east stages 100 um further west                       2,825
east near stage 250 um further east                   565
stage density 0.6 (regions 0.67 as wide)              233
stage density 0.7                                     87
stage density 0.8                                     57
stage density 0.9                                     60
stage density 0.8, east centre stage 50 um nearer     179
stage density 0.8, east centre stage 50 um further    115
stage density 0.8, east centre stage 100 um further   43
stage density 0.3                                     fails: regions overlap
stage density 1.0                                     fails: region over 100%
====================================================  =====================

Narrower regions keep each stage's logic together and take the most off, but none reaches zero.
The best of them that keeps the stage places (density 0.8) was routed and judged as run 013 was:
the detailed route ended clean, sign-off's slack check read +0.615 ns setup and +0.089 ns hold
(run 013: +0.919 and +0.056), flat timing +0.489 / +0.044 ns, and the boundary skew 0.216 ns at
the slow corner on ``u_beam2/out_ready`` (1 of 453 functional pins over the 0.2 ns budget;
0.073 ns at the fast corner). The stage places move the
regional clock taps' loads, and the planned tree would have to be balanced again. A fix that
reaches zero would need the stage density, the band's Metal5 stripes and via stacks, and the
clock balance changed together, or partition pins on the east end of partitions 2 and 3; it was
not made for the release, whose layout is run 013's.

Why detailed routing clears it
------------------------------

The overflow is at most 5 tracks on an edge of 21 to 27, 20% at worst, in one 800 um stretch of
one band. The global route holds back 10% of Metal3 and 5% of Metal5 (``fastroute.tcl``), and
takes each via pad off the capacity of its 7.2 um gcell. Detailed routing has every track,
jogs round a pad on the tracks beside it, and spreads into the band's rows and the gcells either
side. In run 013 and in the rebuild it went from 1,798 violations after its first
pass to 398, 233, 102, 72 and 0 at the fifth, and the clock trim after it from 116 to 0; the
sign-off command's DRC, LVS and routing checks are clean. Timing is judged on the routed
extraction, so the detour of the crowded nets is in the sign-off figures.

The overflow stays listed as open in the README.
