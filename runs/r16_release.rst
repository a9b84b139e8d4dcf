.. ============================================================================
.. r16_release.rst - release 1.0, both revisions from a clean checkout
.. ============================================================================

==================================================
r16: Release 1.0, both revisions signed off
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
ea721aa, with sign-off command 1.6d, twelve sign-off cores and eight flow
threads. It rebuilt the base from the RTL to GDS and its views, ran the
sign-off command with the release bars and the project's own checks on it,
then built the clip-marking revision by the ECO on the base's routed
database, its views, and ran its sign-off with the release bars and its own
checks. It ended with exit 0 in 21 min 29 s. The console lines are kept in
``runs/r16_release_excerpt.txt``.

1 Results
=========

The verdicts and checks of the run are given in the following table.

==============================  ==============================  ==============================
Check                           Base revision                   Clip marking
==============================  ==============================  ==============================
Verdict, with --release         SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Record (runs/signoff.csv)       19 of 19 figures within 2%      22 of 22 figures within 2%
Goals                           3 of 3 (throughput, die area)   4 of 4 (with 224 cells added or moved, at most 250)
Frozen table                    not applicable                  6 of 6 (9 new sinks, 90 removed cells)
Supply feed points, grid        match the layout                grid equal to the base's
Equivalence to the reference    proved (command's equiv)        proved (command's equiv and own proof)
Scan shift                      0 mismatches, 7 x 639, 248      0 mismatches, 5 x 640, 2 x 641, 248
Reset, four-state               no unknown output, ID 0x..01    no unknown output, ID 0x..02
Clock report and targets        9 of 9                          9 of 9
Late-change provisions          5 of 5                          not applicable
==============================  ==============================  ==============================

The lock check had nothing to compare in the clone, which has no locked
folder beside it (``N/A lock``); in the working repository it passes. The
figures of both revisions equal those of runs r13 and r15 within the record
check's 2%, and the README gives them.

The worst path of each clock in each revision, from ``make path-report``
with the project's own corner parasitics, is given in the following table.

==============  ==============================  ==============================
Path            Base revision                   Clip marking
==============  ==============================  ==============================
clk_core setup  +0.520 ns, 32 levels, lane 2's  +0.530 ns, the same path
slow            running sum
clk_reg setup   +6.793 ns, crossing bound into  +6.793 ns, the same path
slow            the alive synchronizer
clk_core hold   +0.062 ns, scan path between    +0.054 ns, snap_tdata[3] into
fast            banks 5 and 4                   the boundary register
clk_reg hold    +0.133 ns, reg_wdata[1] into    +0.133 ns, the same path
fast            the register file
==============  ==============================  ==============================

In the changed revision the boundary register's data outputs also drive the
clip detector, and the fast hold of the snapshot input into it came down to
+0.054 ns with the project's parasitics; the sign-off command's extraction
reads +0.064 ns for the worst hold path of the revision.

