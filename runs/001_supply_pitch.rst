001 Supply pitch and the first top on real views
================================================

The top joins its TopMetal1 stripes to the partition's TopMetal1 supply stripes end to end,
because TopMetal2 is left to the chip's supply. Every copy of the partition must therefore sit on
one stripe pitch, so the partition width plus one channel is a whole number of pitches. The
partition had a pitch of 75.6 um and a width of 1,729.92 um, which needs a channel of 8.88 um
(or 84.48 um), below any room for the top's vertical nets and above the 40 um limit. Its stripes
also stopped at the core edge, 7.56 um short of the north and south edges, where the top's
stripes must meet them.

We derived pitch, channel and outline together, keeping the core area for 52% utilization and
the strip at 4.5:1 with the top's 13-row bands (derivation in the partition's flow settings,
floorplan section). With 23 pitches of 76.8 um and a channel of 33.6 um the partition became
1,732.8 x 1,512.0 um. The stripes now run from edge to edge, VSS from x = 21.6 um and VDD from
x = 60.0 um, so that the top stripe between two copies runs down the middle of the channel.

The partition's views were written from its placement for the first time (abstract, slow, typical
and fast timing views, each in a session of its own), the top was synthesized against the slow
view, and the top ran to global placement on them.

Figures at global placement, slow corner, functional mode. The earlier top ran on a scratch
abstract of 1,453.44 x 1,273.86 um and a scratch top netlist.

=================================  ======================  =======================
                                   before                  after
=================================  ======================  =======================
partition outline (um)             1,729.92 x 1,519.56     1,732.8 x 1,512.0
supply pitch, channel (um)         75.6, none in 20 to 40  76.8, 33.6
partition WNS / TNS (ns)           +0.285 / 0              +0.085 / 0
top WNS / TNS (ns)                 -3.010 / -3.010         +0.778 / 0
top overflow, Metal3 (gcells)      7,216, 5,325            9,131, 6,350
worst gcell (tracks over)          17                      20
=================================  ======================  =======================

Timing closed with room at the top. Congestion decided the next runs::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal3          198048         91035           45.97%            15 /  0 / 6350
   Total           922233        214548           23.26%            20 /  5 / 9131

The overflow lies in the north band between the input register at the north centre and the
partitions P1 and P0, worst at the die edge above P1 (x = 2,100 to 2,420 um). At x = 2,300 um,
197 nets cross the band: the two distribution stages of beams 0 and 1 (near-stage skid and output
registers, 59 nets, with the output multiplexers between them), P1's input pins (21) and
configuration pins (28), and the configuration registers and scan enable.

Not checked: hold (no tree yet), the routed result, and the partition's own congestion estimate
in this outline, which was replaced by run 003 before it was taken. The partition netlist changed
with its RTL since the earlier figure, so its slack change is not due to the outline alone.
