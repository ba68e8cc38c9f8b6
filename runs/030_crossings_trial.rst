Run 030: HRESETn crossing entry, the top trial ECO closed, and the kit's extra rules on 2.1
===========================================================================================

Three things were open after release 2.1. The crossings entry that covers HRESETn's direct
loads had no ``to`` list, so it took any register that ``rst_fabric_n`` reaches, clk_core ones
too. The top's trial ECO missed ``electrical``, because its patch loaded two AHB data ports ahead
of their port buffers (run 028). The kit's extra rules on release 2.1's GDS had not finished.
This run mends the first two and runs the decks again.

Both derivative levels were laid out again in an empty build folder at commit 866c0ad (``make
VARIANT=fr signoff-layout ORFS_THREADS=8``). The top's GDS, which holds the partition's, has
run 029's digest (``scripts/gds_digest.py``: ``4e89c9b6...``), so every figure below belongs to
release 2.1's layout. Release 1.1 was laid out again in the same way and gave run 020's GDS
(``78d204a7...``, ``f270af5b...``).

HRESETn crossing entry
----------------------

The resets section of each top configuration has two entries for ``rst_fabric_n`` in functional
mode: a reset entry for the capture flop of the fabric-reset level, which is the one clk_core
register the RTL resets from HRESETn, and an entry of scheme other for the fabric registers,
which sign-off takes on its reason alone. The second had no ``to``, so it matched every
register that HRESETn reaches, and a clk_core load other than the capture flop would have passed
unverified. That is the fault of run 028's first spare resets, which the flow's timing caught
and the crossings check would not have.

* **Fix (commit 566a006).** The entry now names the register block, the fabric side of the
  configuration transfer with its synchronizers and the core-reset level, and, in the
  derivative and its trial, the clk_fabric spare flops. A clk_core load of ``rst_fabric_n``
  other than the capture flop is now an unlisted crossing.
* **Result.** ``signoff run CONFIG --only crossings`` passed on all three configurations, each
  with the capture flop alone under the reset entry:

=============================  ===========  ==================================  =================
configuration                  result       registers under the narrowed entry  under reset entry
=============================  ===========  ==================================  =================
``rize_wf`` (release 1.1)      12 of 12     1,295                               1
``rize_wf_fr`` (release 2.1)   12 of 12     1,307                               1
``rize_wf_fr_trial``           12 of 12     1,307                               1
=============================  ===========  ==================================  =================

The count is the same before and after the change at the derivative's top (1,307), so the
narrowed list covers every register that the open entry covered. The shift-mode entry, which
covers both resets while the tester holds them, was not changed.

The top trial's patch
---------------------

* **Cause.** The patch derivation cuts each changed register's fan-in at trial nets whose
  random-pattern word matches a layout net. Among nets of one word it preferred register
  outputs and input ports, so for the new mask flops it took ``ahb_hwdata[8]`` and ``[9]``
  themselves, ahead of the port buffers.
* **Fix (commit ee3b5fb).** An input port's own net now ranks last, so the cut lands on the
  buffer's output. The patch check refuses a load on an input port's net, and
  ``make VARIANT=fr trial-eco-test`` has a fourth bad input, a spare input joined to a data
  input port, which fails as it should::

     PASS  no_spare_type: exit 1, derive_patch: cone gate _66603_ (sg13g2_einvn_2) has no spare type
     PASS  spares_out: exit 1, derive_patch: spares run out: no free spare flop of clk_core with the reset of u_cfg_regs.amp_test_off
     PASS  swapped: exit 1, derive_patch: the patched layout differs from the trial netlist at 1 registers: u_autocorr.gate_amp_low
     PASS  port_net: exit 1, derive_patch: patch loads the input port net in_valid at spare_c02_inv_0/A, ahead of its port buffer

* **New miss and its fix.** With the data taken from the buffers, the centre of the change moved
  to (142, 1,054) um, and the patch went to cluster w2, 98 um away. The ECO stage then failed its
  own comparison: the router jogged the Metal2 wires of ``_04017_`` and ``_05733_`` to reach the
  output pin of ``spare_w2_mux2_1``, which lies under ``_04017_``, and the stage allows only the
  touched nets to be rerouted. Marking the other nets dont_touch for the route, or naming them as
  the router's first nets, still moved two neighbours, so neither was kept. The spare is now
  listed in ``eco/rize_wf.blocked``, which the derivation leaves out. w2 then lacks a second
  multiplexer, and the patch goes to w3, 323 um from the change.

The partition's patch derived again is unchanged.

=============================  ========================================
top trial                      this run
=============================  ========================================
spares used                    2 NOR2, 2 MUX2, 2 inverters, 2 clk_fabric
                               flops, cluster w3
nets rerouted                  15 of 16,156, none beside the edit
cells added, moved, resized    0 of 119,239
router, antenna violations     0, 0
fill shapes out / in           45,800 / 46,900
setup slow, before / after     +1.291 / +1.291 ns (flow)
hold fast, before / after      +0.073 / +0.072 ns (flow)
stage                          2.2 s alone, 26 s to the final files
scan shift, trial netlist      chains 5,360, 5,360, 5,360, 5,359, 1,308
=============================  ========================================

Sign-off
--------

``make VARIANT=fr signoff-wf_beam`` (31 min 38 s at eight cores) gave the partition report that
the top's checks read::

   SIGNOFF PASS wf_beam_fr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing 17 of 17 figures against run 028's. The top trial then ran with
``--record`` (15 min 12 s at eight cores)::

   PASS  electrical   19 of 19 items passed, 104 s
   PASS  frozen       3 of 3 items passed, 156 s
   SIGNOFF PASS rize_wf_fr_trial: 31 passed; not applicable: rebuilt, faults, record

``frozen`` kept base layers, pins and outline against the release DEF, and ``equiv`` proved the
layout against the resynthesized trial netlist. Setup stayed at +1.2705 ns, and hold moved from
+0.0920 to +0.0919 ns. Flat timing of the trial top with the release partition (``make
VARIANT=fr flat-timing`` on a build folder that links the trial's sign-off files, 4 min 48 s)
passed with +0.862 ns setup and +0.069 ns hold, and the boundary skew script gave 0.116 ns slow
and 0.063 ns fast on the functional pins, as for the release.

Top IR drop
-----------

Release 2.1's top drops 0.173% against release 2.0's 0.094%, within the 0.8% limit. Release 2.0
was laid out again from its commit in a clone (GDS digests ``97843eaa...`` and ``5fc9b883...``,
as in run 026), and ``signoff run CONFIG --only power,ir`` ran at both of its levels:

=============================  ================================  ================================
static, slow, VDD              release 2.0                       release 2.1
=============================  ================================  ================================
worst drop                     1.12 mV (0.09%)                   2.08 mV (0.17%)
worst point                    (3,146, 1,557) um, north edge     (221, 272) um, south-west
drop within 15 um of           0.08 mV                           2.08 mV
(221, 272) um
=============================  ================================  ================================

At the worst point of 2.1 stands ``clkbuf_0_clock_tap_14_net`` (``sg13g2_buf_8``), the root
buffer of the clock trunk tap whose subtree now holds the clock gates of the spare clusters w0,
w1 and s550. In release 2.0 that tap fed two tree buffers, and its root buffer stood at the
south centre, (3,038, 26) um. The rise therefore comes with the spares' clock branch, which the
tree builder rooted in the south-west corner of the register block. It stays within the limit,
so the layout was not changed.

Kit decks
---------

The extra rules (``make VARIANT=fr -j 2 EXTRA_DRC_DECKS=extra extra-drc-wf_beam
extra-drc-rize_wf EXTRA_DRC_THREADS=4``, deep mode) started at 05:47 UTC on this run's GDS.
Neither deck found a marker in its 272 rule categories: the partition's in 73.7 minutes and the
top's in 121.2 minutes, at four threads each, side by side with the sign-off runs::

   wf_beam  extra  total  0  272 rule categories, run in 73.7 min, peak 3.5 GB, GDS sha256 4945f2b0...
   rize_wf  extra  total  0  272 rule categories, run in 121.2 min, peak 5.6 GB, GDS sha256 15ba6644...

With the density deck's TM2.c alone (runs 028 and 029), release 2.1's GDS meets the kit's decks
as release 1.1's does.

Full sign-off with the narrowed entry
-------------------------------------

The three top configurations ran in full after the change, on the same layouts, without
``--record``, so that ``record`` compares with the recorded figures:

=====================  ==========================================================  ==========
level                  result                                                      time
=====================  ==========================================================  ==========
``rize_wf_fr``         SIGNOFF PASS, 31 passed, ``record`` 17 of 17                16 min 24 s
``wf_beam`` (1.1)      SIGNOFF PASS, 30 passed, ``record`` 17 of 17                39 min 34 s
``rize_wf`` (1.1)      SIGNOFF PASS, 31 passed, ``record`` 17 of 17                for both
``rize_wf_fr_trial``   SIGNOFF PASS, 31 passed (above)                             15 min 12 s
=====================  ==========================================================  ==========

These are not release runs: the release bars were not applied, and the releases' own verdicts
stand in runs 020 and 029.
