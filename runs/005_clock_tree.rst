005 Clock tree with an early SRAM clock
=======================================

The partition's clock tree is built of the approved clock buffers alone (buf_2, buf_4, buf_8 and
buf_16), at the root as at the leaves, with no inverters, leaf clusters of eight sinks and a skew
bound of 150 ps. The four SRAM clock pins are taken off the clock net while the tree is built, so
that the tree balances the 4,922 registers alone. After the tree, each SRAM gets a buf_4 of its
own beside its clock pin, fed from the net of the ungated tree that brings the pin closest to
0.5 ns ahead of the mean register latency at the slow corner. The constraints are then read again,
so that the port budgets count from the mean register arrival, and setup and hold are repaired at
both corners with a hold margin of 0.1 ns.

::

   [INFO CTS-0018]     Created 846 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 9.
   [INFO CTS-0901]  Latency 1479.3 - 1584.1 ps, skew 104.8 ps, largest slew at a register 109.6 ps
   SRAM clock: u_ens_buf.u_sram0.u_macro from clknet_leaf_2_clk_core, 1.002 ns at the slow corner, aim 1.016 ns
   SRAM clock: u_ens_buf.u_sram3.u_macro from clknet_2_3__f_clk_core, 0.992 ns at the slow corner, aim 1.016 ns

After repair, with estimated wires (the SRAM lead is the mean register latency less the SRAM clock
pin's, midway between early and late):

=================================  ===================  ===================
                                   slow corner          fast corner
=================================  ===================  ===================
setup WNS / TNS (ns)               +0.322 / 0           +2.923 / 0
hold WNS / TNS (ns)                +0.227 / 0           +0.100 / 0
register latency (ns)              1.461 to 1.612       0.693 to 0.805
SRAM lead (ns)                     0.47 to 0.53         0.20
=================================  ===================  ===================

The worst hold paths end at the SRAM data inputs, whose library hold time is 0.89 ns at the slow
corner. With the SRAM clock 0.47 ns early, hold repair needed 318 buffers (2,444 um2, 0.37% of
the standard-cell area). The worst setup paths run through the autocorrelation squarers and the
projection multipliers, with 0.3 to 0.5 ns to spare.

======================  ====================  ====================
                        global placement      after the tree
======================  ====================  ====================
WNS / TNS, slow (ns)    -0.084 / -0.406       +0.322 / 0
hold, slow / fast (ns)  not timed             +0.227 / +0.100
hold buffers            0                     318
======================  ====================  ====================

The placement figure is on ideal clocks before placement repair. A check after every stage from the
tree on holds each cell that drives a clock net to the clock buffer list or the clock gate, and
was seen to fail on a copy of the tree with one buffer changed to buf_1. Run with four threads.
At eight the tree and its repair come out slightly different (setup +0.416 ns, SRAM lead 0.46 to
0.55 ns).
