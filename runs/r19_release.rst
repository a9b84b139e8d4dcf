.. ============================================================================
.. r19_release.rst - release 1.1, both revisions from a clean checkout
.. ============================================================================

==================================================
r19: Release 1.1, both revisions signed off
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
046e7ca, with sign-off command 1.6d, twelve sign-off cores and six flow
threads. It rebuilt the base with its spare cells from the RTL to GDS and
its views, ran the sign-off command with the release bars and the project's
own checks on it, then made the clip-marking revision in metal and vias on
the base's spares, wrote its views, and ran its sign-off with the release
bars and its own checks. It ended with exit 0 in 27 min 0 s. The
console lines are kept in ``runs/r19_release_excerpt.txt``. CI
(``.ci/run``, from another clean clone of the same commit with an empty
HOME) passed in 6 min 15 s.

1 Results
=========

The verdicts and checks of the run are given in the following table.

==============================  ==============================  ==============================
Check                           Base revision                   Clip marking
==============================  ==============================  ==============================
Verdict, with --release         SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Record (runs/signoff.csv)       19 of 19 figures within 2%      21 of 21 figures within 2%
Goals                           3 of 3 (throughput, die area)   4 of 4 (0 cells added or moved)
Frozen table                    not applicable                  5 of 5 (base layers, pins, order, outline, tree)
Supply feed points, grid        match the layout                grid equal to the base's
Layers against the base         not applicable                  only Metal1 to Metal5 and vias
Equivalence to the reference    proved (command's equiv and     proved (command's equiv and own proof)
                                own proofs in CI)
Scan shift                      0 mismatches                    0 mismatches, the same chains
Reset, four-state               no unknown output, ID 0x..01    no unknown output, ID 0x..02
Clock report and targets        9 of 9                          11 of 11 (244 spares used)
Late-change provisions          6 of 6                          not applicable
==============================  ==============================  ==============================

The lock check had nothing to compare in the clone, which has no locked
folder beside it (``N/A lock``); in the working repository it passes. The
figures of both revisions equal those of runs r17 and r18 within the record
check's 2%, and the README gives them.
