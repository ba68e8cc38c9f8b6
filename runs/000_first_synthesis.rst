000 First synthesis and the MAC count
=====================================

The first synthesis of both levels ran at the slow corner under the approved cell list, with
registers and instantiated clock gates kept and the partition a black box at the top. The
partition came out at about twice the estimate of the Rize-WF requirements (Function, "Size,
estimated"), and the top close to its estimate.

=========  =======  ============  ============  =========  ==========  ============  ============
level      cells    flip-flops    logic         buffers    inverters   clock gates   area (um2)
=========  =======  ============  ============  =========  ==========  ============  ============
wf_beam    38,075   4,922         28,651        1,870      2,518       108           556,065
rize_wf    11,407   2,818         7,471         513        532         67            218,046
=========  =======  ============  ============  =========  ==========  ============  ============

The partition area is that of its standard cells. Its four SRAMs add 600,410 um2. Scan flops were
not yet swapped in.

The partition was also synthesized at the other MAC counts that the plan allows, with the same
script:

==========  =======  ============================  =====================================
NUM_MACS    cells    slot at N = 16 (cycles)       input link (samples a cycle)
==========  =======  ============================  =====================================
1           28,600   128                           0.5
2           38,100   64                            1.0
3           47,400   43                            1.0
==========  =======  ============================  =====================================

The largest units at two MACs are the projection (16,200 cells), the autocorrelation (9,400) and
the reconstruction (6,900). Each MAC lane's coefficient select (64 to 1, 16 bits) is about 1,600
cells, more than its 18x16 multiplier.

We keep NUM_MACS at 2. One MAC comes nearer to 18,000 cells, but it halves the sustained input
rate, and the workload's rate of at least 0.995 samples a cycle is a locked goal of the
specification. Three MACs would only move the size further away. The partition outline was
derived again from this area (run 001), so the die is about 7.3 x 1.6 mm instead of the plan's
6.1 x 1.4 mm.
