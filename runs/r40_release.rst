.. ============================================================================
.. r40_release.rst - release 1.5 from a clean checkout with the release bars
.. ============================================================================

=============================================================
r40: Release 1.5 from a clean checkout with the release bars
=============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=11 FLOW_THREADS=8``
ran in a clean checkout of commit e35705d and took 85 minutes 42 seconds.
It rebuilt both grades and the derivative from the RTL, made each
clip-marking revision in metal on its spares, and gave SIGNOFF PASS for all
six levels with the release bars: the three bases with 29 checks passed and
the three clip-marking revisions with 30. The record check compared every
recorded figure and passed for each level (19 and 21 items), and the goals
check passed. Every own check passed on every level: supply feed points,
scan shift through all eight chains, the four-state reset simulation, the
clock reports at three corners, the targets, the late-change report, the
path reports, the correlation with the sign-off command (worst slacks
within 30 ps, SPEF equal net by net), grid and layers of each change
against its base, and the proof of each changed netlist. The make run ended
without an error. The lock check is not applicable in a clone and passes in
the working repository. The console lines are in
``runs/r40_release_excerpt.txt``.

The routed DEFs are given in the following table. The four L levels equal
release 1.4's byte for byte, and the derivative's equal those of sign-off
run r39, so every figure of runs r31 and r39 stands for this release.

========================  ===================  ===========
Level                     Routed DEF, SHA-256  Equal to
========================  ===================  ===========
``maglic_prf``            f5488643...53cb4     release 1.4
``maglic_prf_eco``        46c92374...438c3     release 1.4
``maglic_prf_150``        e5b0cbfa...ec2a5     release 1.4
``maglic_prf_150_eco``    a373f58f...53e3d     release 1.4
``maglic_prf_rect``       ca35c35a...9c567     run r39
``maglic_prf_rect_eco``   2446edfb...272a1     run r39
========================  ===================  ===========

The checkout's copy of the specification (commit e35705d) lacked sections
12.3 to 13.13 through an editing fault, which commit acf5840 repairs; no
build step reads it. CI passed in 7 minutes 39 seconds on a clean checkout
of commit fe11b8a; the later commits change documents and records only.
