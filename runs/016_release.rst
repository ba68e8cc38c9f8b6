016 Release 1.0
================

The release run of both levels, from a fresh clone of commit ff22edf with an empty build folder
(a link to a new folder under ``/var/cache``), on 2026-12-23 from 00:18 UTC.

What was run
------------

``make signoff`` was first started with ``SIGNOFF_FLAGS="--release --record"``. The layouts of
both levels were built, and the sign-off command refused both runs::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So a release run does not write the record: its ``record`` check compares its figures with
``runs/signoff.csv``, which runs 012 and 013 wrote. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_CORES=10 ORFS_THREADS=8 TARGETS_THREADS=6`` then ran on the same build: every layout
stage was up to date (``final layout unchanged`` at both levels), then the sign-off command with
``--release`` on ``wf_beam`` and on ``rize_wf``, then the project's checks. It ended
``make signoff: every part passed`` after 38 min 52 s. ``make handoff`` followed in the same
clone (3 min 54 s) and then ``make handoff-test``.

Verdicts
--------

::

   figures: bench_samples_per_cycle=0.5038 bench_cycles=16261 synth_cells=28273 die_area_um2=2.2657e+06
     core_area_um2=2.228e+06 cell_area_um2=5.6836e+05 wire_length_um=2.0357e+06 power_mw=16.137 period_ns=8.333
     setup_slack_ns=1.4249 hold_slack_ns=0.007328 timed_endpoints=27007 exceptions=5 excepted_endpoints=6
     max_delays_ns=4
   SIGNOFF PASS wf_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_samples_per_cycle=0.5038 bench_cycles=16261 synth_cells=11387 die_area_um2=1.0391e+07
     core_area_um2=1.0336e+07 cell_area_um2=3.1972e+05 wire_length_um=1.8633e+06 power_mw=81.749 period_ns=8.333
     setup_slack_ns=0.91856 hold_slack_ns=0.056293 timed_endpoints=20925 exceptions=15 excepted_endpoints=11798
     max_delays_ns=67.333
   SIGNOFF PASS rize_wf: 31 passed; not applicable: frozen, rebuilt, faults

Both report files have ``"release": true``. The new die-area goals pass at both levels (``goals``
2 of 2 and 3 of 3), which is one check more at the top than in run 013. The ``drc`` check of
each level notes ``the kit's extra rules were not run: this is a release of over 10,000 cells``
and ``density was not checked``; run 017 judged both on this run's GDS.

The project's checks::

   SCAN SHIFT PASS: 4 chains                      (1,127 flops each)
   SCAN SHIFT PASS: 5 chains                      (4,896, 4,896, 4,896, 4,895 and 1,296 flops)
   RESET CHECK PASS: control outputs known from 4 fabric cycles into the reset to 1520 after it
   worst setup 0.760 ns, worst hold 0.034 ns, limit 0 ns          flat: PASS
   utilization 52.5%, limit 52% +/- 1 points (51 to 53%)          utilization: PASS
   channel u_beamN to u_beamN+1: 36.00 um, limit 40 um            channels: PASS
   hold buffers 0.41% of standard-cell area, limit under 10% (partition)
   hold buffers 1.35% of standard-cell area, limit under 8% (top) hold-buffers: PASS
   worst boundary skew 0.171 ns at u_beam2/out_ready, functional pins, budget 0.2 ns: 0 of 453 pins over
   worst boundary skew 0.091 ns at u_beam1/out_ready, functional pins, budget 0.1 ns: 0 of 453 pins over
   check_cell_list: PASS, every instance is on the approved list  (both levels)

Against runs 012 and 013
------------------------

``scripts/compare_runs.py`` set every figure of this run's reports against run 012's and run
013's reports and the record, with bounds of 5 ps on a slack and 0.1% on any other figure::

   wf_beam: 82 figures judged, 15 recorded figures checked, 0 findings
   rize_wf: 89 figures judged, 15 recorded figures checked, 0 findings
   compare runs: PASS, 0 findings, bounds 5 ps on a slack and 0.1% on any other figure

Every judged figure is equal to the last digit; only the bench's wall time moved (15.3 s to
14.6 s and 27.1 s to 23.6 s), which is not judged. The final DEF of each level is the same file
as in runs 012 and 013, and the GDS differ only in the dates that the flow writes into their
library and structure records: ``scripts/gds_digest.py`` gives ``c02d607c...`` for the
partition and ``3458c717...`` for the top, for this run and for the GDS that runs 012 and 013
signed off. No figure moved, so there is no finding, and the build is reproducible from the
committed files.

Hand-off
--------

``make handoff`` took the views of this run. Its manifest names the checkout
``ff22edf (ff22edfe777f3aa465812bc91e5b1bffc31ca72d), tree clean``, and each level's run as
``sign-off PASS ..., release bars``; at that commit the run table had no row for this run, so
the manifest names the runs whose figures it repeats, 012 and 013. The read-back::

   timing read-back: PASS, 24 of 24 slacks within 5 ps of sign-off, port slacks of 12 of 12 sessions
     within 5 ps of the project's constraints, 0 faults
   views: wf_beam PASS
   views: rize_wf PASS
   cell list: 4 of 4 netlists on the approved list
   gds wf_beam: within its outline
   scan chains wf_beam: 4 traced, lengths 1127 1127 1127 1127
   gds rize_wf: within its outline
   scan chains rize_wf: 5 traced, lengths 4896 4896 4896 4895 1296
   manifest: PASS, 124 files in build/handoff/MANIFEST.tsv, 0 faults

The largest slack difference was 3.99 ps (top, shift, setup, slow), the largest port slack
difference between the stand-alone and the committed constraints 0.05 ps. ``make handoff-test``
showed each of its eleven bad inputs failing.
