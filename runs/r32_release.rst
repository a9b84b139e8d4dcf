.. ============================================================================
.. r32_release.rst - release 1.4 from a clean checkout with the release bars
.. ============================================================================

=============================================================
r32: Release 1.4 from a clean checkout with the release bars
=============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=11 FLOW_THREADS=8``
ran in a clean checkout of commit 631e7c5 with sign-off command 1.6d and
took 56 minutes. It rebuilt both grades from the RTL on the corner model,
made both clip-marking revisions in metal on their spares, and gave
SIGNOFF PASS for all four levels with the release bars: ``maglic_prf`` and
``maglic_prf_150`` with 29 checks passed, ``maglic_prf_eco`` and
``maglic_prf_150_eco`` with 30. The record check compared every figure of
``runs/signoff.csv`` (run r31) and passed for each level, the goals check
passed the power goals, and every own check passed: supply feed points,
scan shift through all eight chains, four-state reset in RTL and netlist,
clock reports at three corners, targets, late change report, path reports,
the correlation of the flow with the sign-off command (worst slacks within
2 ps, SPEF equal net by net), grid and layers of each change against its
base, and the proof of each changed netlist. The make run ended without an
error. The lock check is not applicable in a clone and passes in the
working repository. The console lines are in ``runs/r32_release_excerpt.txt``.

The routed DEF of each of the four levels is equal byte for byte to run
r31's, so every figure of run r31 and of the README stands for this
release. CI passed on commit def090a, which changes documents and records
only.
