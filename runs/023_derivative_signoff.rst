023 Full-rate derivative: sign-off
==================================

``make signoff-fr SIGNOFF_FLAGS=--record`` on run 022's second layout (commit 59a4f68, partition
GDS sha256 ``60d61301...``, top ``5a0a95f7...``) gave SIGNOFF PASS at both derivative levels,
and the figures were recorded. Every project check passed but the boundary skew at the slow
corner.

=====================================  ==========================  ==========================
figure                                 partition ``wf_beam_fr``    top ``rize_wf_fr``
=====================================  ==========================  ==========================
sign-off verdict                       SIGNOFF PASS, 28 checks     SIGNOFF PASS, 30 checks
setup, slow, func                      +1.046 ns                   +1.268 ns
hold, worst mode and corner            +0.030 ns                   +0.072 ns
static IR drop (limit 1.2%, 0.8%)      0.069%                      0.085%
power, workload                        23.07 mW                    110.80 mW
cells after synthesis (limit)          38,038 (76,000)             11,387 (24,000)
placed cells                           43,681                      16,059
die area                               2,476,563 um2               11,287,948 um2
sustained input rate (goal 0.99)                                   0.9999 samples a cycle
utilization (52% +/- 1)                52.3%
channels (at most 40 um)                                           35.04 um
hold buffers (under 10%, 8%)           0.31%                       1.58%
flat timing, whole block                                           +0.762 setup, +0.053 hold
scan shift                             4 chains                    5 chains
four-state reset                       netlist passes              RTL and netlist pass
cell list                              pass                        pass
boundary skew (0.2 slow, 0.1 fast)                                 0.249 slow (miss), 0.094 fast
density deck                           TM2.c alone                 TM2.c alone
kit's extra rules                      0 markers (88.2 min)        0 markers (132.7 min)
=====================================  ==========================  ==========================

Boundary skew
-------------

::

   func slow
     clk_core   boundary, partition side     761 registers, insertion mean 3.281 ns, min 3.177, max 3.510, spread 0.333 ns
     clk_core   boundary, top side          1035 registers, insertion mean 3.258 ns, min 3.232, max 3.328, spread 0.096 ns
     worst boundary skew 0.249 ns at u_beam3/cfg_data[9], functional pins, budget 0.2 ns: 4 of 453 pins over

The top's pin chains now meet the partition's boundary registers on average (3.258 against
3.281 ns; run 022's first pass stood 0.19 ns apart, with 186 pins over). What is left is the
partition's own spread at its boundary registers, 0.333 ns at the slow corner against 0.156 ns
in release 1.1, so a few configuration pins whose partition register is among the latest miss
by up to 49 ps. A fix belongs in the partition's tree, which should balance its boundary
registers more tightly, and needs another partition and top layout and sign-off. It stays in
``signoff/pending`` as ``boundary_skew_fr``, and the derivative is not signed off.

Mutants
-------

Both levels drew 30 mutants, 20 in control logic, and caught 27 and 19 (90% and 95%), as run
007 did at two MACs. No survivor is new. Each one is a run 007 survivor, argued there at two
MACs on the same RTL (the freeze at bd68225 changed only the default MAC count):

==============================================================  ========  ===================
survivor (this run's number)                                    run 007   run 018 (one MAC)
==============================================================  ========  ===================
partition: lane 0 residual index without reset (12)             yes       yes (2)
partition: autocorrelation idle ignores the result register     yes       yes (21)
(22)
partition: lane 1 partial sum written on its last product       yes       no lane 1
alone (29)
partition: order count of the stream taken every cycle (106)    yes       yes (103)
top: u_beam1 reset synchronizer, first flop stuck at 1 (9)      yes       yes (10)
top: beam 0 residual entry 13, bit 7 set on a write (23)        yes       yes (22)
top: broadcast source valid inverted (29)                       yes       yes (30)
top: beam 3 energy valid without reset (93)                     yes       yes (92)
==============================================================  ========  ===================

Release 1.1
-----------

A fresh clone of commit 6290686, laid out from an empty build folder at eight threads
(``make signoff-layout``), gave both levels' GDS equal to run 020's apart from dates
(``scripts/gds_digest.py``: ``78d204a7...`` and ``f270af5b...``), and DEFs equal byte for byte.

Not run
-------

* The fill bound of the derivative did not run: ``make VARIANT=fr fill-bound`` called the
  release's sign-off configurations, which gave a partition slack from the wrong
  configuration and a SPEF syntax error at the top. The make file was fixed afterwards and the
  bound was not run again.
* The partition's global route ends 10 tracks over and the top's 6 (run 022), cleared by
  detailed routing with no violation.
