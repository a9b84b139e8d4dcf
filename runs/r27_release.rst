.. ============================================================================
.. r27_release.rst - release 1.3 from a clean checkout with the release bars
.. ============================================================================

=============================================================
r27: Release 1.3 from a clean checkout with the release bars
=============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=11`` ran in a clean
checkout of commit ef2fb95 with sign-off command 1.6d and took 58 minutes.
It rebuilt both grades from the RTL, made both clip-marking revisions in
metal on their spares, and gave SIGNOFF PASS for all four levels with the
release bars: ``maglic_prf`` and ``maglic_prf_150`` with 29 checks passed,
``maglic_prf_eco`` and ``maglic_prf_150_eco`` with 30. The record check
compared every figure of ``runs/signoff.csv`` (run r26) and passed for each
level, the goals check passed the power goals (33.98, 34.05, 35.43 and
35.49 mW against 34.7 and 37.4 mW), and every own check passed: supply feed
points, scan shift through all eight chains, four-state reset in RTL and
netlist, clock reports at three corners, targets, late change report, path
reports, grid and layers of each change against its base, and the proof of
each changed netlist. The make run ended with status 0. The lock check is
not applicable in a clone and passes in the working repository. The
console lines are in ``runs/r27_release_excerpt.txt``.

The routed DEF of each of the four levels is equal byte for byte to run
r26's, so every figure of run r26 and of the README stands for this
release.

CI of the same commit failed twice before this release was cut, and both
faults are mended in later commits that change no layout:

- The project's unit proof of the zoom (``make equiv``) ended undecided:
  under ``test_enable`` the zoom's lane counter runs past the last lane,
  where the RTL's part select of the lane results is x, and the proof took
  that x as a free input. It now takes that unit's x as any value, and the
  unit proves in both grades (commit 8da8e49, ``tools/equiv.sh``).
- The late change report's self-test set the write data path's level limit
  to 0, which the gated write data register, with no hold mux, meets. The
  limit is now -1, and the self-test passes in both grades (commit
  6958399).

Neither script is part of the layout, and the late change report's own run
(outside its self-test) is unchanged.
