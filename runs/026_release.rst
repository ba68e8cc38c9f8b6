026 Release 2.0
===============

Release 2.0 is commit 81d2457: the full-rate derivative of run 024 with its frozen outline as a
goal on the die area in the locked limits of both levels. We cloned that commit afresh with an
empty build folder (linked under /var/cache) and ran::

   make signoff-fr SIGNOFF_FLAGS=--release ORFS_THREADS=8

It started at 02:25 UTC on 2026-12-24 and ended at 03:19 UTC (3,194 s, 53 min 14 s), and every
part passed::

   SIGNOFF PASS wf_beam_fr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rize_wf_fr: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  goals        2 of 2 items passed        (partition, die area among them)
   PASS  goals        3 of 3 items passed        (top)
   PASS  record       17 of 17 items passed      (each level)
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 5 chains
   RESET CHECK PASS: control outputs known from 4 fabric cycles into the reset to 1520 after it
   flat: PASS (worst setup 0.806 ns, worst hold 0.063 ns)
   utilization: PASS (52.4%; decap cells 821,633 um2, 86.1% with them, not judged)
   channels: PASS (35.04 um)
   hold-buffers: PASS (0.41% partition, 1.77% top)
   skew: PASS (0.142 ns slow, 0.080 ns fast, 0 of 453 functional pins over)
   check_cell_list: PASS, every instance is on the approved list
   make signoff: every part passed

The release clone stood outside the checkout where the locked limits are kept, so ``lock`` was
not applicable there. In the working checkout, ``signoff run signoff/LEVEL.toml --only lock``
passed at both levels with the same limits files (3 of 3 items each). The die areas are
2,476,563.4656 um2 and 11,287,948.4928 um2, inside both goals.

The layout
----------

The layout is run 024's. Run 025's three attempts at the partition's global-route overflow all
left one track over, so none was taken. The release clone's final DEF files are byte-equal to
those that the working checkout built from the same commit, and its GDS equal run 024's apart from
dates (``scripts/gds_digest.py``: partition ``97843eaa...``, top ``5fc9b883...``). The recorded
figures meet run 024's record with no finding (``make VARIANT=fr compare-runs``, below).

The global route before detailed routing, from the release clone's logs::

   wf_beam  [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   wf_beam  Total          1456826        399276           27.41%             0 /  2 /  7
   rize_wf  Total          1215900        260845           21.45%             0 /  0 /  0

Kit decks
---------

The extra rules were not run again: the release GDS has run 024's digest at both levels, on which
they found no marker (105.0 minutes in the partition, 180.7 at the top). The density deck ran on
the release GDS (``make VARIANT=fr -j 2 extra-drc EXTRA_DRC_DECKS=density EXTRA_DRC_THREADS=2``)
and found TM2.c alone at each level::

   layer       limits          wf_beam   over minimum   rize_wf   over minimum
   Activ       35 to 55%       36.69%    +1.69          35.95%    +0.95
   GatPoly     at least 15%    24.98%    +9.98          24.79%    +9.79
   Metal1      35 to 60%       38.09%    +3.09          38.60%    +3.60
   Metal2      35 to 60%       37.98%    +2.98          39.19%    +4.19
   Metal3      35 to 60%       36.17%    +1.17          36.78%    +1.78
   Metal4      35 to 60%       40.35%    +5.35          40.63%    +5.63
   Metal5      35 to 60%       50.21%    +15.21         49.18%    +14.18
   TopMetal1   25 to 70%       34.34%    +9.34          33.21%    +8.21
   TopMetal2   25 to 70%       0.00%     TM2.c          0.00%     TM2.c
   LBE         at most 20%     0.00%                    0.00%

   wf_beam  density  TM2.c  1 marker, 8 rule categories, 8.4 min, peak 1.4 GB, GDS sha256 9897b4caa424b6b8...
   rize_wf  density  TM2.c  1 marker, 8 rule categories, 23.7 min, peak 1.7 GB, GDS sha256 3cc4a22653a051bd...

The GDS files' sha256 differ from run 024's only by the dates inside them. Activ at the top
stands 0.95 points over its minimum and Metal3 in the partition 1.17 points, so a later layout
change must be judged with the density deck again.

Fill bound
----------

``make VARIANT=fr fill-bound`` (7 min 51 s) grounded 399,364 fill shapes in the partition and
264,847 at the top. Every slack stays positive, worst +0.094 ns (the top's hold, shift mode,
fast corner); the partition's setup at the slow corner falls most, from +1.102 to +0.868 ns. The
boundary skew with grounded fill is 0.155 ns slow and 0.086 ns fast, with no functional pin over.
These are run 024's figures.

Run comparison
--------------

``make VARIANT=fr compare-runs`` set every figure of the release run against the record (run
024's figures, 15 recorded figures a level) and against a sign-off run without the release bars
on the same layout (commit 81d2457, built in another checkout with byte-equal final DEF files)::

   wf_beam_fr: PASS (release) against PASS
   wf_beam_fr: 82 figures judged, 15 recorded figures checked, 0 findings
   rize_wf_fr: PASS (release) against PASS
   rize_wf_fr: 89 figures judged, 15 recorded figures checked, 0 findings
   compare runs: PASS, 0 findings, bounds 5 ps on a slack and 0.1% on any other figure

All 171 judged figures are equal; only the simulators' run times differ, which are not judged.
Before this release the comparison looked the derivative's levels up under release 1.1's names in
the record; it now takes their own rows.

Hand-off
--------

The derivative's hand-off came after the release commit: commit e7d95bb teaches the hand-off
scripts the derivative's sign-off levels and adds its tables, and changes no layout or sign-off
input. In the release clone, checked out at e7d95bb over the release run's build folder,
``make VARIANT=fr handoff HANDOFF_RUN=026`` (4 min 57 s) wrote the manifest::

   # checkout	e7d95bb (e7d95bbbdaf8681a7df34aa0e901068eeb31c295), tree clean
   # wf_beam	run 026, named at hand-off of wf_beam_fr, build/fr/signoff/wf_beam, sign-off PASS, 29 checks passed, ..., release bars
   # wf_beam	sign-off inputs changed in the checkout since the run: none
   # rize_wf	run 026, named at hand-off of rize_wf_fr, build/fr/signoff/rize_wf, sign-off PASS, 30 checks passed, ..., release bars
   # rize_wf	sign-off inputs changed in the checkout since the run: none
   # read-back	timing read-back: PASS, 24 of 24 slacks within 5 ps of sign-off, port slacks of 12 of 12 sessions within 5 ps of the project's constraints, 0 faults
   # read-back	scan chains wf_beam: 4 traced, lengths 1231 1231 1230 1230
   # read-back	scan chains rize_wf: 5 traced, lengths 5312 5312 5308 5307 1296
   manifest: PASS, 124 files in build/fr/handoff/MANIFEST.tsv, 0 faults

The views, GDS outlines and cell list read back as well. Every worst slack read back within
0.4 ps of sign-off's except the top's setup in shift mode, 4.40 ps off at the slow corner
(+16.6954 against +16.6910 ns), 2.52 ps at the typical and 1.75 ps at the fast one, under the
bound of 5 ps. The cause was not traced. The integration notes' derivative tables in
``doc/generated/fr`` are this run's, the density table among them, whose report carries the
hand-off GDS's sum.

``make VARIANT=fr handoff-test`` showed all 15 bad inputs failing, the 11 of release 1.1 and 4
for the derivative's tables and level names: no density report, the partition's density report
given as the top's, the partition's port slacks given as the top's, and the derivative's
sign-off reports read as release 1.1's.

Release 1.1
-----------

This release changed no layout input of release 1.1. Its two levels, laid out again in the
working checkout at commit b3e0b64 (``make signoff-layout``, 5 min 36 s), gave GDS equal to run
020's apart from dates (``78d204a7...`` and ``f270af5b...``).

Release 1.1's hand-off path was run again on the changed scripts. The working checkout at
commit ed633a9 signed off both 1.1 levels of that layout without the release bars
(``make signoff-wf_beam signoff-rize_wf``, 47 min 52 s: ``SIGNOFF PASS wf_beam: 30 passed``,
``SIGNOFF PASS rize_wf: 31 passed``), and ``make handoff HANDOFF_RUN=020`` passed every part. Its
tables equal release 1.1's committed ones but for the run label, which now reads "run 020" from
the run table where the committed tables say "run 020, named at hand-off", and the line breaks
that follow from it, so the committed tables were kept. ``make handoff-test`` showed its 11 bad
inputs failing.

CI
--

``.ci/run`` from a fresh clone of commit ce4a6aa with an empty HOME: 18 passed, 0 failed, in
6 min 15 s on a quiet machine (8 min 41 s at commit 69a0f96 beside the hand-off's runs).

Open
----

* The partition's global route ends 7 tracks over on 7 gcell edges (run 025).
* TM2.c at both levels, left to the chip.
* The top's shift-mode setup reads back 4.40 ps from sign-off's at the slow corner, close to the
  read-back's bound of 5 ps.
