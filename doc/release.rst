===================
Rize-WF releases
===================

Release 2.1
===========

Release 2.1 of Rize-WF is commit 8f1e088: release 2.0's full-rate derivative with spare cell
clusters at both levels, so that a late functional fix can be made in metal only, and a scripted
metal-only ECO stage in the flow. The function, the ports and the outline are release 2.0's. Both
levels were built from a fresh clone of that commit with an empty build folder and signed off
with the sign-off command's release bars in run 029. The layout is run 028's, rebuilt to equal
DEF files and GDS equal apart from dates. Release 1.1 still rebuilds to run 020's GDS, and
release 2.0 builds from its own commit.

What the release holds
----------------------

* **Spare clusters.** 19 in each partition and 24 at the top, placed after global placement on the
  pattern of the specification (Rize-WF specification, Spare cells and metal-only changes). A
  cluster holds 24 cells (381.024 um2), or 27 (538.877 um2) where it serves clk_fabric as well:
  gates, a buffer, four diodes, a tie pair, and two scan flops and a clock gate for each clock.
  The partition's spares take 7,239.456 um2, 0.2971 points of its core (limit 0.4), and the
  top's 10,091.6928 um2. The spare flops are in the scan chains.
* **Flow.** Release 2.0's flow with the spare step (``flow/common/spares.tcl``), the spare gates
  timed open in the constraints, a placement region for the top's clk_fabric synchronizers, and
  the metal-only ECO stage (``make VARIANT=fr eco-LEVEL ECO_PATCH=FILE``).
* **Checks.** The spare distance check, part of the derivative's sign-off parts, and the spare
  share in the utilization check, each with its bad inputs.
* **Hand-off.** ``make VARIANT=fr handoff HANDOFF_RUN=029`` with the generated spare-cell tables
  of both levels in the integration notes.

Figures against the targets
---------------------------

Every figure below is from run 029 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 10

   * - Target
     - Limit
     - ``wf_beam_fr``
     - ``rize_wf_fr``
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 029
   * - Setup, 120 MHz, slow corner, ``func``
     - WNS at least 0
     - +1.140 ns
     - +1.270 ns
     - 029
   * - Hold, every corner and mode
     - WNS at least 0
     - +0.056 ns
     - +0.092 ns
     - 029
   * - Static IR drop
     - 1.2% partition, 0.8% top
     - 0.070%
     - 0.173%
     - 029
   * - Partition utilization with spares, project script
     - 52% within one point
     - 52.7%
     -
     - 029
   * - Spare area, project script
     - at most 0.4 points of the partition core
     - 7,239.456 um2, 0.2971 points
     - 10,091.6928 um2, not judged
     - 029
   * - Flop to nearest complete cluster, project script
     - at most 400 um
     - 364.35 um
     - 347.49 um
     - 029
   * - Flat timing, project script
     - setup and hold met
     - whole block: +0.862 ns setup, +0.068 ns hold
     -
     - 029
   * - Boundary register skew, project script
     - 0.2 ns slow, 0.1 ns fast
     - 0.116 ns and 0.063 ns, 0 of 453 functional pins over
     -
     - 029
   * - Hold buffers, project script
     - under 10% partition, 8% top
     - 0.46%
     - 2.19%
     - 029
   * - Scan shift, project simulation
     - every chain shifts its length
     - 4 chains of 1,240
     - 5 chains (5,360, 5,360, 5,360, 5,359 and 1,308)
     - 029
   * - Four-state reset, cell list, channels
     - pass, 0 cells off the list, at most 40 um
     - pass
     - pass, 35.04 um
     - 029
   * - Fill as grounded metal, project study
     - every slack positive
     - +0.829 ns setup, +0.058 ns hold
     - +1.263 ns setup, +0.094 ns hold; skew 0.112 and 0.073 ns
     - 029
   * - Kit's density rules
     - clean but TM2.c, which is the chip's
     - TM2.c alone
     - TM2.c alone
     - 029
   * - Kit's extra DRC rules
     - clean
     - 0 markers
     - 0 markers
     - 030, same GDS
   * - Global route before detailed routing
     - partition no worse than 7 tracks, top no overflow
     - 5 tracks over on 5 gcell edges
     - no overflow
     - 029

What was run
------------

* ``make signoff-fr SIGNOFF_FLAGS=--release ORFS_THREADS=8`` in a fresh clone of commit 8f1e088
  with an empty build folder: every part passed in 90 min 6 s, with the kit's decks and the
  trial sign-offs running beside it.
* The record runs of run 028, ``make VARIANT=fr compare-runs`` against them and against a partial
  sign-off run of release 2.0's layout, and ``make VARIANT=fr fill-bound`` on the release layout.
* The kit's density deck on the release GDS (16.2 and 38.2 minutes), and its extra rules on the
  layouts of run 030, which have the release GDS's digest (``scripts/gds_digest.py``): no marker
  at either level (73.7 and 121.2 minutes).
* ``make VARIANT=fr handoff HANDOFF_RUN=029`` and ``make VARIANT=fr handoff-test`` in the release
  clone at commit 0472083, which fixes the pin table's reading of case values on pins and changes
  no layout or sign-off input: every read-back passed, every slack within 0.05 ps of sign-off.
* The metal-only ECO stage on both levels with the trial changes, and the trial sign-off
  (run 028).
* Release 1.1's layout at the head, to GDS equal to run 020's apart from dates (``78d204a7...``
  and ``f270af5b...``).
* CI from a fresh clone with an empty HOME on the commit that lands this note.

What was not run
----------------

* The sign-off command's ``--record`` together with ``--release``, which it refuses. Run 028
  recorded the figures; its partition run lost its DRC to a stray stop of the DRC processes, and
  its top run found no partition report in four checks, because the partition's run was still
  writing it. The release run passed every check and its ``record`` check at both levels.
* An extraction that sees the floating fill, as in release 2.0.
* A real functional change through the ECO stage, which the next release will bring, and chip
  integration; no silicon exists.

What is open
------------

* **Partition global route.** 5 tracks over on 5 gcell edges at the sample-pair multiplexers,
  against 7 in release 2.0; detailed routing clears it.
* **TM2.c.** As in 2.0, left to the chip.
* **Top IR drop.** 0.173% against 0.094% in release 2.0, within the 0.8% budget. The worst
  point is the root buffer of the clock branch that feeds the west spare clusters' gates, in the
  south-west corner, where 2.0 dropped 0.08 mV (run 030). Left as it is.
* **Spare diodes.** No change has needed them, so the stage's antenna repair with diodes is
  untested.
* **Record and release in one run.** As in 1.1.

Mended after the release, with the release layout unchanged (run 030):

* **Top trial ECO.** Its first sign-off missed ``electrical``, because the derived patch joined
  two spare flops to ``ahb_hwdata[8]`` and ``[9]`` ahead of their port buffers (run 028). The
  derivation now cuts behind the port buffers and leaves out spares whose pins the router can
  reach only by moving other nets (``eco/rize_wf.blocked``). The trial's sign-off then passed
  31 checks.
* **HRESETn crossing entry.** The top configurations' entry for HRESETn's fabric loads now names
  those registers, so a clk_core load of ``rst_fabric_n`` other than the capture flop fails.
  Sign-off passed at both levels on the release layout with it, without the release bars.

Taking 2.1 in place of 2.0
--------------------------

* The outline, ports, clocks, modes and budgets are unchanged. The abstracts were not compared
  with release 2.0's.
* The netlists gain the ``spare_*`` instances and the ``spare_*_hi`` and ``spare_*_lo`` nets. The
  chip's flow must keep them: a step that removes unconnected cells must leave them alone.
* The scan chains are longer: 1,240 flops a partition chain, 5,360, 5,360, 5,360 and 5,359 in the
  top's clk_core chains and 1,308 in the clk_fabric chain, against 1,230 and 1,231, 5,312, 5,312,
  5,308, 5,307 and 1,296 (run 026).
* The timing views, parasitics and GDS are new; take them from the 2.1 hand-off. The top's power
  in the workload is 112.28 mW against 111.34 mW.
* A late fix goes through the ECO stage on the released databases and keeps the base layers
  (Rize-WF integration notes, Spare cells and metal-only changes).

Release 2.0
===========

Release 2.0 of Rize-WF is the full-rate derivative, commit 81d2457: the frozen RTL with two
projection MACs a partition (levels ``wf_beam_fr`` and ``rize_wf_fr``, modules ``wf_beam`` and
``rize_wf``), so that the input link sustains one sample a cycle across the four beams. Its
outline, frozen at the derivative's first full pass, now stands in the locked limits of both
levels as a goal on the die area. Both levels were built from a fresh clone of that commit with an
empty build folder and signed off with the sign-off command's release bars in run 026. The layout
is run 024's, rebuilt to the same GDS. Release 1.1 stays as it was and still rebuilds to run
020's GDS.

What the release holds
----------------------

* **Levels.** ``rize_wf``, one hard block of 7,127.04 x 1,583.82 um (11.29 mm2, 4.4999:1) that
  holds four copies of the partition ``wf_beam``, 1,692.96 x 1,462.86 um, placed in R0 with
  channels of 35.04 um (Rize-WF specification, Full-rate derivative).
* **RTL.** Release 1.1's frozen RTL (commit bd68225), elaborated with ``WF_NUM_MACS=2``. No RTL
  file changed.
* **Flow.** Release 1.1's flow with the derivative's own settings (``make VARIANT=fr``): the new
  outline, the boundary clock step after the partition's tree (Rize-WF specification, Partition
  boundary clocks), the top's routed repair of the scan ports' nets with their case constants
  lifted, and metal fill at the kit's 0.42 um spacing.
* **Sign-off configuration.** ``signoff/wf_beam_fr.toml`` and ``signoff/rize_wf_fr.toml`` with
  the locked limits, among them the goal on the die area, and an empty ``signoff/pending``.
* **Hand-off.** ``make VARIANT=fr handoff HANDOFF_RUN=026`` gathers the views of both levels from
  the release run and reads each back (Rize-WF integration notes, Full-rate derivative). It was
  made at commit e7d95bb, which adds the derivative's hand-off scripts to the release commit and
  changes no layout or sign-off input; the manifest names that commit and run 026.

Figures against the targets
---------------------------

Every figure below is from run 026 unless another run is named. Figures are the sign-off
command's on extracted parasitics, or the project script's where one is named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 10

   * - Target
     - Limit
     - ``wf_beam_fr``
     - ``rize_wf_fr``
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 026
   * - Die area, frozen outline
     - 2,476,563.47 and 11,287,948.49 um2, within 1 um2
     - 2,476,563.47 um2
     - 11,287,948.49 um2
     - 026
   * - Setup, 120 MHz, slow corner, ``func``
     - WNS at least 0
     - +1.102 ns
     - +0.859 ns
     - 026
   * - Hold, every corner and mode
     - WNS at least 0
     - +0.098 ns
     - +0.087 ns
     - 026
   * - Slack with the fill as grounded metal, project study
     - every slack positive
     - +0.868 ns setup, +0.101 ns hold
     - +0.804 ns setup, +0.094 ns hold; skew 0.155 and 0.086 ns
     - 026
   * - Flat timing across the hierarchy, project script
     - setup and hold met
     - whole block: +0.806 ns setup, +0.063 ns hold
     -
     - 026
   * - Boundary register skew, project script
     - 0.2 ns slow, 0.1 ns fast
     - 0.142 ns and 0.080 ns, 0 of 453 functional pins over
     -
     - 026
   * - Sustained input rate, two MACs
     - at least 0.99 samples a cycle
     - 0.9999
     - 0.9999
     - 026, bench ``test=workload``
   * - Cells after synthesis
     - 76,000 and 24,000
     - 38,038
     - 11,405
     - 026
   * - Static IR drop
     - 1.2% partition, 0.8% top
     - 0.069%
     - 0.0935%
     - 026
   * - DRC (main deck), LVS, router violations
     - clean
     - 0, pass, 0
     - 0, pass, 0
     - 026
   * - Kit's extra DRC rules
     - clean
     - 0 markers
     - 0 markers
     - 024, same GDS
   * - Kit's density rules
     - clean but TM2.c, which is the chip's
     - TM2.c alone
     - TM2.c alone
     - 026
   * - Partition utilization, project script
     - 52% within one point
     - 52.4% (86.1% with the decap cells, not judged)
     -
     - 026
   * - Channel between partitions, project script
     - at most 40 um
     -
     - 35.04 um
     - 026
   * - Hold buffers, project script
     - under 10% partition, 8% top
     - 0.41%
     - 1.77%
     - 026
   * - Cells off the approved list, project script
     - 0
     - 0
     - 0
     - 026
   * - Scan shift, project simulation
     - every chain shifts its length
     - 4 chains of 1,230 and 1,231
     - 5 chains
     - 026
   * - Four-state reset, project simulation
     - outputs known in reset
     -
     - pass
     - 026
   * - Global route before detailed routing
     - no overflow
     - 7 tracks over on 7 gcell edges
     - no overflow
     - 025, 026

What was run
------------

* ``make signoff-fr SIGNOFF_FLAGS=--release ORFS_THREADS=8`` in a fresh clone of commit 81d2457
  with an empty build folder: cell list, synthesis, both layouts, the timing views,
  ``signoff run --release`` on each level, scan shift of both levels, the four-state reset check,
  flat timing, utilization, channels, hold buffers, boundary skew and the cell list of every
  netlist. It took 53 min 14 s.
* ``make VARIANT=fr extra-drc EXTRA_DRC_DECKS=density`` on that run's GDS.
* ``make VARIANT=fr fill-bound`` on that run's layout.
* ``make VARIANT=fr compare-runs`` against the record, which holds run 024's figures.
* ``make VARIANT=fr handoff HANDOFF_RUN=026`` and ``make VARIANT=fr handoff-test`` on that run,
  at commit e7d95bb: every read-back passed, and all 15 bad inputs failed.
* Three attempts at the partition's global-route overflow, at placement and global route (run 025).
* Release 1.1's layout again in the working checkout after this release's script changes, to GDS
  equal to run 020's apart from dates, and its sign-off without the release bars, ``make handoff``
  and ``make handoff-test`` on the changed hand-off scripts: every part passed, and the tables
  equal 1.1's but for the run label (run 026).
* CI (``.ci/run`` from a fresh clone with an empty HOME) on the commit that lands this note.

What was not run
----------------

* The kit's extra rules on the release GDS. Its ``scripts/gds_digest.py`` digest equals that of
  run 024's GDS at both levels (``97843eaa...`` and ``5fc9b883...``), on which the extra rules
  found no marker (105.0 and 180.7 minutes), so that result stands.
* The sign-off command's ``--record``. The layout and every figure are run 024's, whose record
  the release run's ``record`` check passed.
* An extraction that sees the floating fill: the fill bound takes it as grounded metal, which
  bounds it from above.
* Chip-level integration and timing of the block in a chip; no silicon exists.

What is open
------------

* **Partition global route.** The partition's global route ends 7 tracks over on 7 gcell edges
  of Metal2 and Metal4, one track each, at the sample-pair multiplexers (run 025). Three
  attempts at placement left one track on one edge, none without overflow, so the release keeps
  run 024's layout. Detailed routing clears it with no violation.
* **TM2.c.** As in 1.1, the block adds no TopMetal2, which the chip's grid and fill must bring to
  25%.
* **Record and release in one run.** As in 1.1. This release needed no new record, since its
  figures are run 024's.
* **ENABLE and the core reset pulse.** As in 1.0 (Rize-WF design review, S2).
* **Read-back margin.** The top's setup in shift mode reads back 4.40 ps from sign-off's at the
  slow corner (2.52 at typical, 1.75 at fast), under the bound of 5 ps; every other slack reads
  back within 0.4 ps. The cause was not traced.

Taking 2.0 in place of 1.1
--------------------------

* The die grows from 6,838.08 x 1,519.56 um to 7,127.04 x 1,583.82 um and the channels narrow
  from 36.00 to 35.04 um.
* The beamformer ports, ``clk_core`` and ``rst_core_n`` move from the north centre to
  x = 3,211.20 um, and the result ports to x = 3,681.60 um on the south edge.
* The sustained input rate rises from 0.5038 to 0.9999 samples a cycle, so the beamformer may
  send one sample a cycle; the ports and their protocols are unchanged (Rize-WF interface).
* The block's power in the sustained workload rises from 81.67 to 111.34 mW (runs 020 and 026),
  and the timing views, constraints and supply pins are the derivative's own
  (Rize-WF integration notes, Full-rate derivative).


Release 1.1
===========

Release 1.1 of Rize-WF is commit bcfceee. It adds decap cells and a denser metal fill to the
layout of release 1.0, so that the kit's density deck finds only TM2.c at each level. Both levels
were built from a fresh clone of that commit with an empty build folder and signed off with the
sign-off command's release bars in run 020.

What changed since 1.0
----------------------

* **RTL.** Unchanged, frozen at commit bd68225. Everything before detailed routing is release
  1.0's flow; the top is synthesized again on the partition's new timing views (11,403 cells
  against 11,387).
* **Decap cells.** ``sg13g2_decap_8`` and ``sg13g2_decap_4`` take 80% of every row gap before
  detailed routing, one site free at each end of a gap, and keep 20 um from the top's clock
  chains: 61,662 in each partition (760,676 um2) and 42,099 at the top. The free ground outside
  the cells takes Activ fill for only 1.4% of the partition, so Activ comes from the decaps
  (run 019).
* **Metal fill.** The router's density fill with the project's rules: shapes along each layer's
  routing direction from 5 x 2 down to 1 x 1 um, 0.6 um from other shapes and 0.48 um from each
  other, kept 2 um from the clock tree's upper levels. TopMetal1 keeps the platform's fill, and
  TopMetal2 has none.
* **Bench.** The run ``test=length_step`` (one line each at N = 8, 9, 15 and 16) catches the
  autocorrelation's sample valid inverted while paused, a survivor of the mutant check, and every
  other survivor has its reason in run 018.
* **Hand-off.** ``make handoff HANDOFF_RUN=020`` names the release run in the manifest and the
  integration tables before the run table has its row.
* **Studies.** ``make fill-bound`` times both levels with the fill as grounded metal, and
  ``scripts/density/free_ground.py`` measures the ground that the fill rules leave.

Figures against the targets
---------------------------

Every figure below is from run 020. Figures are the sign-off command's on extracted parasitics,
or the project script's where one is named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 10

   * - Target
     - Limit
     - ``wf_beam``
     - ``rize_wf``
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - 020
   * - Setup, 120 MHz, slow corner, ``func``
     - WNS at least 0
     - +1.425 ns
     - +1.116 ns
     - 020
   * - Hold, every corner and mode
     - WNS at least 0
     - +0.007 ns (removal, ``shift``)
     - +0.072 ns
     - 020
   * - Slack with the fill as grounded metal, project study
     - not a target
     - +1.293 ns setup, +0.005 ns hold
     - +1.067 ns setup, +0.081 ns hold; skew 0.117 and 0.060 ns
     - 020
   * - Flat timing across the hierarchy, project script
     - setup and hold met
     - whole block: +1.019 ns setup, +0.050 ns hold
     -
     - 020
   * - Boundary register skew, project script
     - 0.2 ns slow, 0.1 ns fast
     - 0.092 ns and 0.060 ns, no functional pin over
     -
     - 020
   * - Sustained input rate, one MAC
     - at least 0.495 samples a cycle
     - 0.5038
     - 0.5038
     - 020, bench ``test=workload``
   * - Die area, frozen outline
     - 2,265,732 and 10,390,872.8 um2, within 1 um2
     - 2,265,732 um2
     - 10,390,872.8 um2
     - 020
   * - Static IR drop
     - 1.2% partition, 0.8% top
     - 0.074%
     - 0.085%
     - 020
   * - DRC (main deck), LVS, router violations
     - clean
     - 0, pass, 0
     - 0, pass, 0
     - 020
   * - Kit's extra DRC rules
     - clean
     - 0 markers
     - 0 markers
     - 020
   * - Kit's density rules
     - clean but TM2.c, which is the chip's
     - TM2.c alone
     - TM2.c alone
     - 020
   * - Partition utilization, project script
     - 52% within one point
     - 52.5% (86.6% with the decap cells, not judged)
     -
     - 020
   * - Channel between partitions, project script
     - at most 40 um
     -
     - 36.00 um
     - 020
   * - Hold buffers, project script
     - under 10% partition, 8% top
     - 0.41%
     - 1.97%
     - 020
   * - Cells off the approved list, project script
     - 0
     - 0
     - 0
     - 020
   * - Scan shift, project simulation
     - every chain shifts its length
     - 4 chains of 1,127
     - 5 chains
     - 020
   * - Four-state reset, project simulation
     - outputs known in reset
     -
     - pass
     - 020

The utilization and hold-buffer figures count logic cells and macros as in release 1.0, so the
decap cells neither raise the one nor dilute the other; the utilization with them is given
beside it and is not judged.

``make compare-runs`` set every figure against run 016. In the partition 7 of 82 moved past
the bounds, all from the decap cells' leakage (0.009 to 0.056 mW), the IR drop (0.044 to 0.074%,
not traced) and the new bench run (control mutants 85 to 90%); its slacks, clock and wires did
not move. At the top 53 of 89 moved, since the top was synthesized again on the partition's new
views and its placement, tree and routing followed. Run 020 lists them with their causes.

What was run
------------

* The sign-off command's ``--record`` on the layout of commit cd76e20, in runs of their own,
  after that commit's release run failed only its record check at the top (run 020).
* ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit bcfceee: cell list,
  synthesis, both layouts with the decap cells, the scripted repair after routing and the
  metal fill, the timing views, ``signoff run --release`` on each level, scan shift of both
  levels, the four-state reset check, flat timing, utilization, channels, hold buffers,
  boundary skew and the cell list of every netlist.
* ``make extra-drc`` on that run's GDS: the kit's extra and density decks.
* ``make handoff HANDOFF_RUN=020`` and ``make handoff-test`` on that run.
* ``make compare-runs`` against run 016 and ``make fill-bound`` with ``make fill-bound-test``.
* CI (``.ci/run`` from a fresh clone with an empty HOME) on the commit that lands this note.

What was not run
----------------

* The sign-off command's ``--record`` with ``--release``, which it refuses; the record was
  written first, on the same layout, and the release run's ``record`` check passed against it.
* The kit's extra and density rules inside sign-off, which a release of over 10,000 cells
  leaves out; ``make extra-drc`` judged both on the release GDS.
* An extraction that sees the floating fill: sign-off reads no fill, and the fill bound takes it
  as grounded metal, which bounds it from above.
* Chip-level integration and timing of the block in a chip; no silicon exists.
* The scan shift simulation runs on the routed netlists without cell delays, as in 1.0.

What is open
------------

* **TM2.c.** The global minimum of 25% on TopMetal2 is missed at both levels, by design. The
  specification reserves TopMetal2 for chip power, and the chip's grid and fill give its
  density, so the block adds no TopMetal2 shape.
* **Global route overflow of the top.** 746 tracks over capacity before detailed routing (528 in
  1.0), in the same 800 um of the north band over partition 2's pins (run 015). Detailed routing
  clears it, and sign-off's DRC is clean.
* **ENABLE and the core reset pulse.** As in 1.0 (Rize-WF design review, S2).
* **Partition hold in shift mode.** The partition's worst hold is still +7 ps, the removal of its
  reset synchronizer from ``rst_core_n`` in shift mode with the port's input delay of 0. With the
  fill taken as grounded metal it is +4.6 ps (fill bound).
* **Record and release in one run.** The sign-off command takes ``--record`` and ``--release``
  only in separate runs, so a release whose figures move needs its record written first.
* **IR drop.** The static drop rose from 0.044% to 0.074% in the partition and from 0.075% to
  0.085% at the top, within the budgets of 1.2% and 0.8%; the cause was not traced.
* **Density margins.** Metal2 in the partition stands 0.96 points over its minimum and Activ at
  the top 0.84 points, so a later layout change must be judged with the density deck again.

Release 1.0
===========

Release 1.0 of Rize-WF is commit ff22edf. Both levels were built from a fresh clone of that
commit with an empty build folder and signed off with the sign-off command's release bars in
run 016. This note says what the release holds, its figures against
the targets, what was run and what was not, and what is open.

What the release holds
----------------------

* **Levels.** ``rize_wf``, one hard block of 6,838.08 x 1,519.56 um (10.39 mm2, 4.5000:1) that
  holds four copies of the hardened partition ``wf_beam``, 1,620.00 x 1,398.60 um, placed in R0
  (Rize-WF specification, Floorplan).
* **RTL.** Frozen at commit bd68225, with one projection MAC per partition (Rize-WF
  specification, RTL freeze and NUM_MACS). No RTL file changed after it.
* **Flow.** The constraints, layout scripts and settings of commit ff22edf. The final DEF of
  both levels is the same file as in runs 012 (partition, flow of commit 6f23f4c, with its metal
  fill from commit 6a8b9f5) and 013 (top, flow of commit 5a63d73), and the GDS differ from those
  runs' only in the dates written into their records (run 016, GDS digest).
* **Views.** ``make handoff`` on run 016 gives, for each level, the GDS, the abstract, Liberty
  views at the slow, typical and fast corners, the routed netlist with and without supplies and
  physical cells, the parasitics of the three corners that sign-off extracted, and stand-alone
  constraints for both modes at each corner. ``MANIFEST.tsv`` lists every file with its sha256,
  the checkout ``ff22edf``, tree clean, and the sign-off run of each level with its verdict. The
  views and how to use them are set out in the Rize-WF integration notes.

Figures against the targets
---------------------------

Every figure below is from run 016 unless another run is named. Figures are the sign-off
command's on extracted parasitics, or the project script's where one is named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 10

   * - Target
     - Limit
     - ``wf_beam``
     - ``rize_wf``
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - 016
   * - Setup, 120 MHz, slow corner, ``func``
     - WNS at least 0
     - +1.425 ns
     - +0.919 ns
     - 016
   * - Hold, every corner and mode
     - WNS at least 0
     - +0.007 ns (removal, ``shift``)
     - +0.056 ns
     - 016
   * - Flat timing across the hierarchy, project script
     - setup and hold met
     - whole block: +0.760 ns setup, +0.034 ns hold
     -
     - 016
   * - Boundary register skew, project script
     - 0.2 ns slow, 0.1 ns fast
     - 0.171 ns and 0.091 ns, no functional pin over
     -
     - 016
   * - Sustained input rate, one MAC
     - at least 0.495 samples a cycle
     - 0.5038
     - 0.5038
     - 016, bench ``test=workload``
   * - Die area, frozen outline
     - 2,265,732 and 10,390,872.8 um2, within 1 um2
     - 2,265,732 um2
     - 10,390,872.8 um2
     - 016
   * - Static IR drop
     - 1.2% partition, 0.8% top
     - 0.044%
     - 0.075%
     - 016
   * - DRC (main deck), LVS, router violations
     - clean
     - 0, pass, 0
     - 0, pass, 0
     - 016
   * - Kit's extra DRC rules
     - clean
     - 0 markers
     - 0 markers
     - 017
   * - Kit's density rules
     - clean
     - 26 markers, not met
     - 100 markers, not met
     - 017
   * - Partition utilization, project script
     - 52% within one point
     - 52.5%
     -
     - 016
   * - Channel between partitions, project script
     - at most 40 um
     -
     - 36.00 um
     - 016
   * - Hold buffers, project script
     - under 10% partition, 8% top
     - 0.41%
     - 1.35%
     - 016
   * - Cells off the approved list, project script
     - 0
     - 0
     - 0
     - 016
   * - Scan shift, project simulation
     - every chain shifts its length
     - 4 chains of 1,127
     - 5 chains
     - 016
   * - Four-state reset, project simulation
     - outputs known in reset
     -
     - pass
     - 016

The figures of run 016 equal those of runs 012 and 013 to the last digit: ``make
compare-runs`` judged 82 figures of the partition and 89 of the top against those runs, with
bounds of 5 ps on a slack and 0.1% on any other figure, and found none moved. The bounds are
the hand-off read-back's 5 ps, and 0.1% as more than the rounding of any printed figure; the
tools gave the same numbers on the same layout, so any move beyond them would have been a
finding.

What was run
------------

* ``make signoff`` in the fresh clone: cell list, synthesis, both layouts with the scripted ECO
  stage and the metal fill, the timing views of both levels, ``signoff run --release`` on each
  level, scan shift of both levels, the four-state reset check, flat timing for setup and hold,
  utilization, channels, hold buffers, boundary skew and the cell list of every netlist (run
  016).
* ``make handoff`` and ``make handoff-test`` on that run: every read-back passed (timing, views,
  GDS outlines, cell list, scan chains, manifest), and each read-back failed on its bad inputs.
* ``make extra-drc`` on the GDS of run 016 (run 017).
* CI (``.ci/run`` from a fresh clone with an empty HOME) on the commit that lands this note.

What was not run
----------------

* The sign-off command's ``--record`` with ``--release``: the command refuses the two together
  (``CI and releases compare figures with the record; write it in a run of your own``). The
  release run compared its figures with the record of runs 012 and 013 instead, and its
  ``record`` check passed at both levels (17 of 17 items).
* The kit's extra DRC rules and density rules inside sign-off: the command leaves the extra
  rules out of a release of over 10,000 cells and checks no density. ``make extra-drc`` judged
  both on the same GDS (run 017).
* Chip-level integration and timing of the block in a chip; no silicon exists.
* The scan shift simulation runs on the routed netlists without cell delays; the shift is timed
  by sign-off's ``shift`` mode and by flat timing instead.

What is open
------------

* **Density rules.** Not met: 26 markers in the partition and 100 in the whole block on the release GDS (run 017), Activ 32.8% and Metal1 to Metal5 22.3 to 34.4% in the partition against a minimum of 35%. The platform's metal fill covers about half of the
  free ground, the global minimum of 35% is missed on Activ and Metal1 to Metal5, and TopMetal2
  is left to chip power. A denser fill and an Activ fill outside the cell outlines are not
  built.
* **Global route overflow of the top.** 528 tracks over capacity before detailed routing, all
  in 800 um of the north band over partition 2's pins: the east half of the distribution and
  the band's Metal5 supply stripes and via stacks (run 015). Detailed routing clears it (no
  violation, DRC clean), and the tries that cut it broke the boundary skew.
* **ENABLE and the core reset pulse.** The ENABLE fix relies on the capture flop of the
  core-reset level seeing every core reset pulse that resets core flops; the shortest pulse it
  takes is 0.18 ns at 19 ps slew to 0.85 ns at 0.52 ns from the kit's Liberty (Rize-WF design
  review, S2).
* **Partition hold in shift mode.** The partition's worst hold is +7 ps, the removal of its
  reset synchronizer from ``rst_core_n`` in shift mode with the port's input delay of 0; at the
  top the pin is reached through the top's wires and buffers, and the flat timing's worst hold
  is +0.034 ns.
