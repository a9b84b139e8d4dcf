.. ============================================================================
.. r44_release.rst - release 1.5.2 from a clean checkout with the release bars
.. ============================================================================

===============================================================
r44: Release 1.5.2 from a clean checkout with the release bars
===============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 FLOW_THREADS=8``
ran in a clean checkout of commit 7cf779e and took 96 minutes 12 seconds on an otherwise idle machine. It rebuilt
all six levels from the RTL and gave SIGNOFF PASS for each with the release
bars: the three bases with 29 checks passed and the three clip-marking
revisions with 30. The record check compared every recorded figure of run
r43 and passed on each level, and the mutation check caught 26 of 30 and 20
of 20 on each, with mutant 9 proved equivalent.

The routed DEFs are given in the following table. Each equals the layout
that run r43 signed off and recorded, byte for byte.

========================  =====================
Level                     Routed DEF, SHA-256
========================  =====================
``maglic_prf``            b96b1100...471e2
``maglic_prf_eco``        f61ec5c0...ee175
``maglic_prf_150``        a2039542...38bab
``maglic_prf_150_eco``    a0d63eb5...56eaf
``maglic_prf_rect``       8fdce342...a4733
``maglic_prf_rect_eco``   657e9b2b...6aec5
========================  =====================

The project's own checks passed on every level but two targets, which
stand in ``signoff/pending`` (run r43): the 133 MHz grade's VSS drop of
1.55% against the grid's aim of 1.5%, in both of its levels, and the 150
MHz grade's utilization of 53.8% against the window's 53.7%, in both of its
levels. Their target checks failed, so the make run ended with an error
(exit status 2). Scan shift, the four-state reset simulation, the clock,
late-change and path reports, the correlation with the sign-off command,
the grid and layer comparisons of each change and the proofs of the
changed netlists passed on every level. The lock check is not applicable
in a clone and passes in the working repository.

The console lines are in ``runs/r44_release_excerpt.txt``. CI passed on a
clean checkout of commit 7cf779e in 558 s.
