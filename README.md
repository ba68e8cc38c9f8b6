# Rize-WF

Rize-WF is the tissue Doppler wall filter of a cardiac ultrasound receive path, built on IHP SG13G2
under a yield-approved cell list at 120 MHz. It takes four interleaved beams from the beamformer,
removes the clutter of each range gate with a per-gate polynomial regression of order 0 to 3, and
sends the lag-zero and lag-one autocorrelation of the residual to the velocity estimator. Four
copies of one hardened partition, each with four 512x64 SRAMs, stand in a 4.5:1 strip under a top
level that holds the AHB-Lite registers, the beam distribution and the result merge.

![Rize-WF routed top](doc/figures/rize_wf_final.png)

The routed top of release 1.1 (run 020), 6,838.08 x 1,519.56 um, with the AHB register block at
the west end, the distribution in the north band and the merge in the south band. The partition's own layout is shown in the integration notes, Floorplan, keep-outs and
routing.

Release 1.1 is commit bcfceee, and release 1.0 commit ff22edf. Release 2.0, the full-rate
derivative with two projection MACs a partition, is commit 81d2457 (run 026, see Full-rate
derivative below). The RTL is frozen at commit bd68225, built with one projection MAC per
partition for release 1.1 (see the Rize-WF specification, RTL freeze). The frozen die is 6,838.08 x 1,519.56 um
(10.39 mm2, 4.5000:1, core 6,837.12 x 1,512.00 um), and the partition 1,620.00 x 1,398.60 um
(2.27 mm2, core 1,610.40 x 1,383.48 um). What each release holds, what was run and what was not
is in the release notes (Rize-WF releases).

## Targets and results

Both levels of release 1.1 were signed off with the sign-off command's release bars in run 020,
from a fresh clone of the release commit with an empty build folder.
Release 1.1 adds decap cells and a denser metal fill to release 1.0's layout, so that the kit's
density rules are met (run 019), and the routing from detailed routing on is new.
Figures are the sign-off command's, on extracted parasitics, unless a project script is named.

| Target | Limit | Partition `wf_beam` | Top `rize_wf` | Run |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | 020 |
| Setup, 120 MHz, slow corner, `func` | WNS at least 0 | +1.425 ns | +1.116 ns | 020 |
| Hold, every corner and mode | WNS at least 0 | +0.007 ns (removal, shift) | +0.072 ns | 020 |
| Slack with the fill as grounded metal | not a target (sign-off does not extract fill) | +1.293 ns setup, +0.005 ns hold | +1.067 ns setup, +0.081 ns hold | 020, `make fill-bound` |
| Sustained input rate, one MAC | at least 0.495 samples a cycle | 0.5038 (8,192 samples of the third line in 16,261 cycles) | | 020, bench `test=workload` |
| Rate and latency, two and three MACs | 0.995 samples a cycle; 90 cycles at two | 0.9999; latency asserted | | CI steps `macs2-rize_wf`, `macs3-rize_wf` |
| Die area, frozen outline | 2,265,732 and 10,390,872.8 um2, within 1 um2 | 2,265,732 um2 | 10,390,872.8 um2 | 020 |
| Static IR drop | 1.2% partition, 0.8% top | 0.074% | 0.085% | 020 |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 020, main deck |
| Kit's extra DRC rules | clean | 0 markers | 0 markers | 020 |
| Kit's density rules | clean but TM2.c, which is the chip's | TM2.c alone | TM2.c alone | 020 |
| Clock slew at typical | at most 150 ps | 59.5 ps | 66.7 ps | 020 |
| Partition utilization | 52% within one point | 52.5% routed (86.6% with decap cells, not judged) | | 020, project script |
| Channel between partitions | at most 40 um | | 36.00 um | 020, project script |
| Hold buffers | under 10% partition, 8% top | 0.41% | 1.97% | 020, project script |
| Cells off the approved list | 0 | 0 | 0 | 020, project script |
| Line and branch coverage | 90% | 100% / 99.2% | 99.8% / 99.1% | 020 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3% / 90% | 90% / 90% | 020 |
| Planned size, one MAC | | 28,273 cells after synthesis, 33,279 placed | 11,403 after synthesis, 16,203 placed | 020 |
| Flat timing across the hierarchy | setup and hold met | +1.019 ns setup, +0.050 ns hold, whole block | | 020, project script |
| Boundary register skew, top to partition | 0.2 ns slow, 0.1 ns fast | 0.092 ns and 0.060 ns, no functional pin over | | 020, project script |
| Scan shift | every chain shifts its length | 4 chains of 1,127 flops | 5 chains | 020, project simulation |

The plan's estimates were 18,000 cells a partition and 12,000 at the top (about 84,000 placed
cells in all). Built with one MAC, the count nearest that estimate, the block has 28,273 cells a
partition after synthesis and 11,403 at the top, and 149,319 placed cells in all (4 x 33,279 +
16,203), not counting fill and decap cells. With one MAC the input link sustains half a sample a
cycle, which the requirements accept for one MAC; two and three MACs still elaborate with the define `WF_NUM_MACS` and run in CI.

## What is closed and what is open

Closed:

- RTL of both levels at one MAC, the reference model and the self-checking testbench (twelve
  runs), with mutants and coverage in CI, and the RTL at two and three MACs in CI.
- Both levels through scan, clock tree, decap cells, routing, metal fill and GDS on the outline
  derived from the one-MAC synthesis, signed off with the release bars in run 020 on a fresh
  clone.
- The kit's density rules at both levels but TM2.c (run 020): decap cells take 80% of every row
  gap before detailed routing, for Activ, and a metal fill by the project's rules takes Metal1 to
  Metal5 over 35% (run 019). Sign-off does not extract the fill; taken as grounded
  metal it leaves every slack of both levels positive (`make fill-bound`).
- The top's clock distributed by plan, with the boundary skew within the specification's budget
  at both corners. The partition's global routing ends with no overflow.
- The hand-off views of run 020, with stand-alone constraints for each mode and corner, read back
  with the tools that take them (`make handoff`), and the integration notes
  (Rize-WF integration notes).
- The kit's extra DRC rules on both levels' release GDS (run 020).

Open:

- TM2.c, the global minimum of 25% on TopMetal2, stays a listed miss at both levels. The
  specification reserves TopMetal2 for chip power, and the chip's grid and fill give its
  density, so the block adds no TopMetal2 shape.
- The top's global route ends 746 tracks over capacity before detailed routing (528 in release
  1.0), in the same 800 um of the north band over partition 2's pins, where the east half of the
  distribution meets the band's Metal5 supply stripes and via stacks (run 015). Detailed routing
  clears it with no violation; the tries that cut it to 57 tracks broke the boundary skew.
- The ENABLE fix relies on the fabric's capture flop of the core-reset level seeing every core
  reset pulse that resets core flops (Rize-WF design review, S2, with the pulse it needs).
- The partition's worst hold is +7 ps, the removal of its reset synchronizer from `rst_core_n`
  in shift mode with the port's input delay of 0; at the top that pin is reached through the
  top's wires and buffers. With the fill taken as grounded metal it is +4.6 ps (run 020, fill bound).
- The static IR drop rose with the decap cells' layout (partition 0.044% to 0.074%, top 0.075% to
  0.085%), within its budgets; the cause was not traced. Metal2 in the partition and Activ at
  the top stand under a point over their density minimum.
- The sign-off command refuses `--record` together with `--release`, so the figures of release
  1.1 were recorded in runs of their own on the same layout before the release run, which
  compared with them (run 020).

## Full-rate derivative, releases 2.0 and 2.1

The derivative builds the same frozen RTL with two projection MACs a partition (`WF_NUM_MACS = 2`),
so that the input link sustains one sample a cycle across the four beams, on an outline of its
own (Rize-WF specification, Full-rate derivative). `make signoff-fr` rebuilds and signs it off
from a clean checkout in `build/fr` (`make VARIANT=fr` for single targets). Its levels are
`wf_beam_fr` and `rize_wf_fr`; modules, clocks, modes and port prefixes are release 1.1's.

Release 2.1 is commit 8f1e088. It adds spare clusters to both levels for metal-only changes
(Rize-WF specification, Spare cells and metal-only changes): 19 in each partition and 24 at the
top, with every flop within 400 um of a complete cluster of its clock. Both levels were signed
off with the release bars in run 029, from a fresh clone of that commit with an empty build
folder (90 minutes with `ORFS_THREADS=8`, `SIGNOFF_RUN_CORES=8` and `TARGETS_THREADS=4`, the
defaults, on a machine that was running the kit's decks and the trials beside it), and every
project check passed on it. The metal-only ECO stage (`make VARIANT=fr eco-LEVEL
ECO_PATCH=FILE`) is part of the flow; the trial changes in `eco/trial` that prove it are not
released (run 028). Release 2.0 is commit 81d2457 (run 026) and builds from its own commit.

![Rize-WF full-rate derivative, routed top](doc/figures/rize_wf_fr_final.png)

The frozen outline, a goal on the die area in the locked limits of both levels, is a
partition of 1,692.96 x 1,462.86 um (core 1,683.36 x 1,447.74 um) and a die of 7,127.04 x
1,583.82 um (4.4999:1), with channels of 35.04 um. The beamformer ports, `clk_core` and
`rst_core_n` stand at x = 3,211.20 um on the north edge and the result ports at x = 3,681.60 um
on the south edge, midway between the near partitions' pins, not at the die's centre as in 1.1.
After its clock tree the partition balances its boundary registers (Rize-WF specification,
Partition boundary clocks). The integration notes have a section of their own for the
derivative, with the spare-cell tables.

The table is release 2.1's, from run 029 unless another run is named.

| Target | Limit | Partition `wf_beam_fr` | Top `rize_wf_fr` | Run |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | 029 |
| Die area, frozen outline | 2,476,563.47 and 11,287,948.49 um2, within 1 um2 | 2,476,563.47 um2 | 11,287,948.49 um2 | 029 |
| Setup, 120 MHz, slow corner | WNS at least 0 | +1.140 ns | +1.270 ns | 029 |
| Hold, every corner and mode | WNS at least 0 | +0.056 ns (shift, fast) | +0.092 ns | 029 |
| Sustained input rate | at least 0.99 samples a cycle | 0.9999 | 0.9999 | 029, bench `test=workload` |
| Cells after synthesis | 76,000 and 24,000 | 38,038 | 11,401 | 029 |
| Static IR drop | 1.2% and 0.8% | 0.070% | 0.173% | 029 |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 029, main deck |
| Clock slew | at most 150 ps | 67.4 ps | 57.3 ps | 029 |
| Line and branch coverage | 90% | 100% / 99.2% | 99.8% / 99.1% | 029 |
| Mutants caught | 85%, 70% in control | 27 of 30, 19 of 20 in control | 27 of 30, 19 of 20 in control | 029 |
| Partition utilization, spares included | 52% within one point | 52.7% (85.6% with decap cells, not judged) | | 029, project script |
| Spare cells | at most 0.4 points of the partition core; every flop within 400 um | 7,239.46 um2, 0.2971 points; worst flop 364.35 um | 10,091.69 um2, 0.0899 points; worst flop 347.49 um | 029, project script |
| Channel between partitions | at most 40 um | | 35.04 um | 029, project script |
| Hold buffers | under 10% and 8% | 0.46% | 2.19% | 029, project script |
| Flat timing | setup and hold met | +0.862 ns setup, +0.068 ns hold, whole block | | 029, project script |
| Boundary register skew | 0.2 ns slow, 0.1 ns fast | 0.116 ns slow, 0.063 ns fast, no functional pin over | | 029, project script |
| Scan shift, reset, cell list | pass | 4 chains of 1,240, pass, pass | 5 chains, pass, pass | 029, project scripts |
| Fill bound | every slack positive | +0.829 ns setup, +0.058 ns hold | +1.263 ns setup, +0.094 ns hold; skew 0.112 and 0.073 ns | 029, `make VARIANT=fr fill-bound` |
| Kit's density rules | TM2.c alone | TM2.c alone | TM2.c alone | 029 |
| Kit's extra DRC rules | no marker | 0 markers | 0 markers | 030, same GDS |
| Global route before detailed routing | no overflow | **5 tracks on 5 gcell edges** (run 025: 7) | none | 029 |
| Placed cells | | 44,382 | 16,953 | 029 |
| Hand-off read-back | slacks within 5 ps; views, GDS, cells, chains, spare tables | pass, every slack within 0.05 ps; spare tables read against the netlists | | 029, `make VARIANT=fr handoff` |
| Metal-only ECO trial | SIGNOFF PASS with `[frozen]` keeping base layers, pins, outline | SIGNOFF PASS, 30 checks; 13 nets rerouted, 0 cells changed (run 028) | SIGNOFF PASS, 31 checks; 15 nets rerouted, none beside them, 0 cells changed (run 030) | 028, 030 |

Open in the derivative:

- The partition's global route ends one track over on each of 5 gcell edges, at the sample-pair
  multiplexers (7 in release 2.0, run 025). Detailed routing clears it with no violation.
- TM2.c as in release 1.1, left to the chip.
- The top's static IR drop rose from 0.094% to 0.173% with the spares' layout, within its 0.8%.
  The worst point is the root buffer of the clock branch to the west spare clusters' gates, in
  the south-west corner (run 030). Left as it is.
- The spare diodes have not been needed by any change, so the stage's antenna repair with them
  is untested.

Release 1.1 rebuilds unchanged: at the head of release 2.1 both 1.1 levels laid out again to GDS
equal to run 020's apart from dates (run 029).

After both releases, the crossings entry that covers HRESETn's direct loads at the top was
narrowed to the clk_fabric registers it is meant for, so that any other clk_core load fails as
an unlisted crossing. On the unchanged layouts of releases 1.1 and 2.1, sign-off then passed at
every level without the release bars (run 030).

## Running it

`make ci` runs the checks of every landing as separate steps, each with its log in `build/ci/` and
a count of passed and failed steps in `build/ci/summary.txt`:

- the sign-off command's lock, design, bench, coverage and mutant checks at both levels
- synthesis of both levels, and the partition's layout through placement
- the placement checks, the floorplan check and the cell-list check on the placed partition
- equivalence of the placed partition's netlist with the RTL
- the sign-off command's early checks at both levels
- the partition's scan shift and scan enable checks, and the four-state reset check of the top
- the RTL and testbench elaborated at two and three MACs (`test=workload` and `test=odd_length`)
- the full-rate derivative's lock, design and bench checks at both levels, and its synthesis with
  the cell list (18 steps in 7 min 52 s from a fresh clone at commit 2cf7607 with an empty HOME,
  three steps side by side and the layout steps at four threads, as `CI_JOBS` and
  `CI_ORFS_THREADS` give by default)

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each
level, and runs the project's own checks: the scan shift simulation, the four-state reset check,
flat timing and the targets that the command does not measure. `make handoff` then gathers the GDS,
abstracts, Liberty views, netlists, parasitics and constraints of both levels in `build/handoff/`
from the last sign-off run, reads each view back with the tool that takes it (slack of every mode
and corner within 5 ps of sign-off's, pins, arcs, GDS outline, cell list, scan chains), writes
`build/handoff/MANIFEST.tsv` with the sum, commit and run of every file, and writes the generated
tables of the integration notes into `doc/generated/`. `make handoff-test` shows each read-back
failing on a bad input. `make VARIANT=fr handoff HANDOFF_RUN=NNN` does the same for the derivative
in `build/fr/handoff/` and writes its tables into `doc/generated/fr/`, with the slack through the
ports and the density of each layer. These come from the kit's density deck on the same GDS, so run
`make VARIANT=fr EXTRA_DRC_DECKS=density extra-drc` first (8.4 and 23.7 minutes side by side in
run 026, with `-j 2` and `EXTRA_DRC_THREADS=2`).

The derivative's sign-off parts include `make VARIANT=fr spare-distance`, which measures every flop's
distance to a complete spare cluster. A metal-only change is made with `make VARIANT=fr
trial-eco-LEVEL` (patch derivation from resynthesized RTL, shown on the trials in `eco/trial`) and
`make VARIANT=fr eco-LEVEL ECO_PATCH=FILE`, which writes the changed layout under
`build/fr/trial/LEVEL/final` (Rize-WF integration notes, Spare cells and metal-only changes).
Run the two levels' sign-off one after the other: the top's run reads the partition's report, and
a run empties its own folder when it starts.

`make signoff` also writes the timing views that `make handoff` takes. For a release, record the
figures in runs of their own if the layout changed (`signoff run signoff/LEVEL.toml --only ...
--record`), then run `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty build
folder, then `make handoff HANDOFF_RUN=NNN`, which names the run in the manifest; `make compare-runs COMPARE_BEFORE=DIR` sets every figure of the new runs against earlier
reports (`DIR/LEVEL.json`) and the record, and `scripts/gds_digest.py` tells whether two GDS hold
the same layout apart from their dates. The hand-off delivers stand-alone constraints for each
level, mode and corner (`LEVEL_MODE_CORNER.sdc`), resolved by the timer from the committed ones.
`make extra-drc` runs the kit's extra DRC rules and its density rules with KLayout on each level's
final GDS (96 minutes for release 1.1's top in run 017 and 181 minutes for the derivative's top in
run 024; the extra rules run on one core), which the sign-off command leaves out of any design
of over 10,000 cells, at a release as well: a release run of this block judges neither, and runs
017 and 020 judged them on the release GDS. After `make signoff`, `make fill-bound` times both
levels with their fill as grounded metal, since sign-off does not extract fill, and
`scripts/density/free_ground.py` measures the ground that the fill rules leave on a GDS.

Results of the runs that decided something are kept in `runs/`.

## Tools

- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD and OpenSTA
- KLayout, which reads the hand-off GDS back and runs the kit's extra and density decks
- the sign-off command `signoff`, whose SIGNOFF PASS alone counts as signed off
- GNU Make, Python 3 and Tcl

The synthesis, layout, simulation and equivalence tools are named in `tools/`, with their versions
and the step each one runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model |
| `tests/` | case generator, with its cases and the checks' bad inputs in `tests/cases/` |
| `designs/` | design descriptions of both levels for the sign-off command |
| `constraints/` | timing constraints by level and mode |
| `flow/` | layout settings and scripts of each level, and those they share |
| `scripts/` | cell list, placement and floorplan checks, flat timing, scan and reset simulations, hand-off |
| `signoff/` | sign-off configuration, locked limits and open misses |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review, integration notes and layout pictures |
