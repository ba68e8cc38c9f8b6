# Rize-WF

Rize-WF is the tissue Doppler wall filter of a cardiac ultrasound receive path, built on IHP SG13G2
under a yield-approved cell list at 120 MHz. It takes four interleaved beams from the beamformer,
removes the clutter of each range gate with a per-gate polynomial regression of order 0 to 3, and
sends the lag-zero and lag-one autocorrelation of the residual to the velocity estimator. Four
copies of one hardened partition, each with four 512x64 SRAMs, stand in a 4.5:1 strip under a top
level that holds the AHB-Lite registers, the beam distribution and the result merge.

![Rize-WF routed top](doc/figures/rize_wf_final.png)

The routed top of run 011, 7,314.24 x 1,625.40 um, with the AHB register block at the west end,
the distribution in the north band and the merge in the south band. The partition's own layout is
in `doc/figures/wf_beam_final.png`.

The RTL is frozen at commit b919609 (see the Rize-WF specification, RTL freeze). The frozen die
is 7,314.24 x 1,625.40 um (11.89 mm2), and the partition 1,741.92 x 1,504.44 um.

## Targets and results

Both levels were built from commit f87e858 and signed off in run 011 (`runs/011_final_signoff.rst`),
also with the release bars (`--release`). Figures are the sign-off command's, on extracted
parasitics, unless a project script is named.

| Target | Limit | Partition `wf_beam` | Top `rize_wf` | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | 011 |
| Setup, 120 MHz, slow corner, `func` | WNS at least 0 | +0.790 ns | +0.475 ns (clk_core) | 011 |
| Hold, every corner and mode | WNS at least 0 | +0.046 ns | +0.062 ns | 011 |
| Sustained input rate | at least 0.995 samples a cycle | 0.9999 (24,576 samples in 24,578 cycles) | | 011, bench `test=workload` |
| Gate latency, N = 16, two MACs | at most 90 cycles | asserted in every bench run | | 011 |
| Static IR drop | 1.2% partition, 0.8% top | 0.068% | 0.070% | 011 |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 011, without the extra rules and density |
| Clock slew at typical | at most 150 ps | 67.7 ps | 68.4 ps | 011 |
| Partition utilization | 52% | 49.2% placed and routed | | 011, project script |
| Channel between partitions | at most 40 um | | 32.16 um | 011, project script |
| Hold buffers | under 10% partition, 8% top | 0.48% (426 buffers) | 1.95% (822 buffers) | 011, project script |
| Cells off the approved list | 0 | 0 | 0 | 011, project script |
| Line and branch coverage | 90% | 100% / 99.2% | 99.8% / 99.1% | 011 |
| Mutants caught | 26 of 30, 14 of 20 in control | 90% / 95% | 90% / 95% | 011 |
| Cells, estimated | 18,000 a partition, 12,000 at the top | 38,038 after synthesis | 11,387 after synthesis | 011 |
| Flat timing across the hierarchy | setup and hold met | +0.448 ns setup, +0.039 ns hold, whole block | | 011, project script |
| Boundary register skew, top to partition | 0.2 ns slow, 0.1 ns fast | 0.331 ns and 0.213 ns, not met | | 011, project script |

The cell estimates of the plan were low by half, and the outline was derived again from the first
synthesis (runs/000). The partition uses two projection MACs (`NUM_MACS = 2`). With one, the input
rate would fall to half the required 0.995 samples a cycle. Three would take the partition further
from the 18,000-cell estimate with no gain in rate.

## What is closed and what is open

Closed:

- RTL of both levels, the reference model and the self-checking testbench (eleven runs), with
  mutants and coverage in CI.
- Both levels through scan, clock tree, routing and GDS, with a whole sign-off run recorded for
  each in `runs/signoff.csv`.

Open:

- The specification's budget for clock skew between top and partition registers on boundary
  paths (0.2 ns slow, 0.1 ns fast) is exceeded, at 0.331 ns and 0.213 ns. Flat timing of the
  whole block still meets setup and hold (run 011).
- Case S1 of the second review: after a core reset or a dropped line, the result link has no mark
  that tells the receiver which line it is on (Rize-WF design review, S1). It is not built.
- The kit's extra DRC rules and the density check have not been run at either level. The sign-off
  command leaves them out of any design of over 10,000 cells, at a release as well (run 011).
- The partition's global routing ends 53 tracks over the adjusted capacity at the mouth of the
  south SRAM channel, with free tracks on every edge, and detailed routing was started anyway. It
  ends with no violations (runs/006).

## Running it

`make ci` runs the checks of every landing as separate steps, each with its log in `build/ci/` and
a count of passed and failed steps in `build/ci/summary.txt`:

- the sign-off command's lock, design, bench, coverage and mutant checks at both levels
- synthesis of both levels, and the partition's layout through placement
- the placement checks, the floorplan check and the cell-list check on the placed partition
- equivalence of the placed partition's netlist with the RTL
- the sign-off command's early checks at both levels
- the partition's scan shift and scan enable checks, and the four-state reset check of the top

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each
level, and runs the project's own checks: the scan shift simulation, the four-state reset check,
flat timing and the targets that the command does not measure. `make handoff` then gathers the GDS,
abstracts, Liberty views, netlists, parasitics and constraints of both levels in `build/handoff/`
from the last sign-off run, reads each view back with the tool that takes it (slack of every mode
and corner within 5 ps of sign-off's, pins, arcs, GDS outline, cell list, scan chains), writes
`build/handoff/MANIFEST.tsv` with the sum, commit and run of every file, and writes the generated
tables of the integration notes into `doc/generated/`. `make handoff-test` shows each read-back
failing on a bad input.

Results of the runs that decided something are kept in `runs/`.

## Tools

- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD and OpenSTA
- KLayout, which reads the hand-off GDS back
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
