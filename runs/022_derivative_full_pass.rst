022 Full-rate derivative: first full pass
=========================================

The outline was derived again from run 021's routed partition (Rize-WF specification,
Full-rate derivative): 673,289 um2 of cells and the four SRAMs at 52% give a core of
2,449,421 um2, and at release 1.1's supply pitch of 72.00 um the strip equation gives a
partition of 1,692.96 x 1,462.86 um with a channel of 35.04 um and a die of 7,127.04 x
1,583.82 um (4.4999:1). The top's ports and centre stages stand as run 021 left them. Both levels
then went from their netlists to GDS at eight threads (commit 6f955fd), scan chains, clock
trees, decap cells, routing, the routed repair and clock trim, metal fill and GDS, with release
1.1's scripts and the derivative's settings. This outline is frozen.

=========================================  =====================  =====================
figure                                     partition              top
=========================================  =====================  =====================
placed setup, slow, before repair          -0.117 ns              -0.299 ns
setup after the clock tree and repair      +0.269 ns              not read
setup at global route                      +0.762 ns              +1.015 ns
fast-corner hold at global route           +0.100 ns              +0.083 ns
global route overflow after repair         10 tracks              4 tracks
routed setup and fast hold (flow)          +0.705, +0.089 ns      not read
utilization, routed                        52.3%                  n/a
=========================================  =====================  =====================

Both placed slacks are within 5% of the period (-0.42 ns). Neither global route ends without
overflow. The partition's 10 tracks, one over on each of ten edges, lie in the sample pairs'
read multiplexers (x = 525 to 680 um, y = 800 to 845 um), on the vertical layers. The top's
4 tracks lie in the west end, in the register block. Detailed routing cleared both with no
violation. The north band, where release 1.1 ended 746 tracks over, has none.

What sign-off found
-------------------

A sign-off run on this layout (``make signoff-fr``) gave SIGNOFF PASS at both levels, and every
project check passed but one. The boundary skew missed at the slow corner::

   clk_core   boundary, partition side     761 registers, insertion mean 3.288 ns, min 3.199, max 3.494, spread 0.295 ns
   clk_core   boundary, top side          1035 registers, insertion mean 3.474 ns, min 3.254, max 3.556, spread 0.302 ns
   worst boundary skew 0.337 ns at u_beam0/cfg_data[14], functional pins, budget 0.2 ns: 186 of 453 pins over

(0.078 ns at the fast corner, no pin over). The top's pin chains aim each partition clock pin at
the view's clock tree path, which is the partition's latest register. At two MACs the
partition's registers spread over 0.38 ns at the slow corner (1.36 to 1.74 ns), against
0.20 ns in release 1.1, and its boundary registers arrive on average 0.29 ns before its latest
one, so the top's boundary registers stood 0.19 ns late.

The kit's density deck (``make extra-drc``) on the partition found Metal2 at 34.00% and Metal3 at
34.11%, under the global minimum of 35%, besides TM2.c. The two-MAC logic leaves less free
ground on those layers (release 1.1: 35.96% and 36.24%).

Fixes
-----

* The partition's timing views now give, in a file beside each view, the mean clock arrival
  of the registers at its ports and the arrival of its latest register, from the same session.
  With ``CLOCK_PARTITION_TARGET = boundary`` the top's pin chains aim at the boundary mean, at
  the pin's slew. The views themselves are unchanged (equal files).
* The partition's metal fill keeps the kit's 0.42 um from other shapes and between fill shapes,
  in place of the project's 0.6 and 0.48 um. Its coupling is measured by the fill bound
  (run 023).

Both levels were laid out again from commit 59a4f68:

=========================================  =====================  =====================
figure                                     partition              top
=========================================  =====================  =====================
placed setup, slow, before repair          -0.117 ns              +0.052 ns
setup after the clock tree and repair      +0.269 ns              +0.322 ns
setup at global route                      +0.762 ns              +1.260 ns
fast-corner hold at global route           +0.100 ns              +0.069 ns
global route overflow after repair         10 tracks              6 tracks
routed setup and fast hold (flow)          +0.690, +0.089 ns      +1.321, +0.085 ns
router violations                          0                      0
clock trim, worst group                    n/a                    0.24 of the budget
hold buffers                               0.31%                  1.58%
=========================================  =====================  =====================

The partition changed only from the fill on, so its figures before routing are the same. The
top's 6 tracks are one over on six stacked edges of one column in the register block
(x = 144 to 151 um, y = 490 to 533 um). This layout is run 023's.
