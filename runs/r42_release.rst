.. ============================================================================
.. r42_release.rst - release 1.5.1 from a clean checkout with the release bars
.. ============================================================================

===============================================================
r42: Release 1.5.1 from a clean checkout with the release bars
===============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 FLOW_THREADS=6`` ran
in a clean checkout of commit e87450d and took 101 minutes 55 seconds. For most of that
time the machine also ran the layout and sign-off runs of run r43 and the
mutation checks of run r41, a load of 15 to 50 on 15 cores. It rebuilt
both grades and the derivative from the RTL, made each clip-marking
revision in metal on its spares, and gave SIGNOFF PASS for all six levels
with the release bars: the three bases with 29 checks passed and the three
clip-marking revisions with 30, the record check passing on each. The mutation check caught 26 of 30 and 20
of 20 on every level, with mutant 9 proved equivalent each time. Every own check passed on every level, and the make run ended without an
error.
The lock check is not applicable in a clone and passes in the working
repository. The console lines are in ``runs/r42_release_excerpt.txt``.

The routed DEFs are given in the following table, by the first eight and
last five digits of their SHA-256 as run r40 gives them. All six equal
release 1.5's, so every figure of runs r31 and r39 stands for this release.

========================  ===================  ===========
Level                     Routed DEF, SHA-256  Equal to
========================  ===================  ===========
``maglic_prf``            f5488643...53cb4     release 1.5
``maglic_prf_eco``        46c92374...438c3     release 1.5
``maglic_prf_150``        e5b0cbfa...ec2a5     release 1.5
``maglic_prf_150_eco``    a373f58f...53e3d     release 1.5
``maglic_prf_rect``       ca35c35a...9c567     release 1.5
``maglic_prf_rect_eco``   2446edfb...272a1     release 1.5
========================  ===================  ===========
