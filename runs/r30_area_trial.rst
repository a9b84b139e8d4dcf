.. ============================================================================
.. r30_area_trial.rst - trial with the derived margins, go on the area
.. ============================================================================

=====================================================================
r30: Trial with the derived margins, the area's go or no-go
=====================================================================

Both grades ran from the RTL through the routed repair and the clip-marking
change with the corner model and the margins derived in run r29 (setup
0.21 ns, hold 0.05 ns), the clock slew aims of 0.215 ns (tree) and 0.17 ns
(routed repair), and nothing else changed, in the uncommitted work tree on
commit 36c6c38. The flow was then committed as 47b5fed and 955a7e1,
unchanged in every setting that the layout reads, and the clean checkouts of
run r31 gave the same routed DEFs byte for byte.

1 Passes of the routed repair
=============================

The figures at the start of each pass are given in the following table
(setup at slow, hold at slow and fast, in ns, and the register clock pins
over the aim).

=====  ===============================  ===============================
Pass   133 MHz                          150 MHz
=====  ===============================  ===============================
1      +0.434, -0.037, -0.062, 375      +0.124, -0.050, -0.027, 60
2      +0.413, +0.131, +0.045, 24       -0.016, +0.087, +0.052, 4
3      +0.416, +0.140, +0.047, 3        +0.206, +0.087, +0.054, 0
4      +0.417, +0.136, +0.050, 0, met   +0.210, +0.087, +0.054, 2
Final  +0.417, +0.135, +0.050           +0.210, +0.087, +0.053
=====  ===============================  ===============================

The flow's loss between the repair's target and the next pass's figure was
measured in each pass. In the first pass of the 150 MHz grade the hold
repair took 0.226 ns of setup from paths left at the 0.21 ns target, and
in the first pass of the 133 MHz grade hold ended 5 ps under its target
after the reroute; the later passes lost at most 4 ps. The passes repair
that loss, so no margin holds it. The 150 MHz grade ran all four passes
and ended with two clock pins over the aim; those are timed as they are at
sign-off.

2 Go or no-go on the area
=========================

The utilization of each trial base as the target check prints it is given
in the following table, against the window of 53% +- 0.7%.

=========  ==================  ==============  ======  ====================
Grade      Cells, um2          Free area       Util.   Printed, window
=========  ==================  ==============  ======  ====================
133 MHz    644,112 (+1,608)    1,227,091 um2   52.49%  52.5%, inside
150 MHz    656,747 (+8,097)    1,227,091 um2   53.52%  53.5%, inside
=========  ==================  ==============  ======  ====================

The changes are against release 1.3 (642,504 and 648,650 um2). Both grades
route inside the window: go. No cell, margin, halo, density or seed was
set for its area. The 150 MHz grade's growth comes from the setup margin
(0.21 ns against none), which its clip-marking revision needs.

3 The clip-marking revisions on the trial bases
===============================================

======================  ===============  ===============
Figure                  133 MHz          150 MHz
======================  ===============  ===============
Setup, base / clip      +0.417 / +0.417  +0.210 / +0.186
Hold slow, base / clip  +0.135 / +0.135  +0.087 / +0.087
Hold fast, base / clip  +0.050 / +0.050  +0.053 / +0.053
Changed paths, setup    +1.993           +0.470
Spares used             200              150
======================  ===============  ===============

Both revisions meet setup and hold in the flow, the 150 MHz revision with
0.186 ns. The global route's overflow is 0 on every layout, and the floorplan
check's growth after placement, measured on these bases, is 1.052 (607,053
to 638,660 um2 of logic) and 1.037 (628,486 to 651,511 um2).
