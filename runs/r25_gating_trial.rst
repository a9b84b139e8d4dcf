.. ============================================================================
.. r25_gating_trial.rst - trial and closure of the clock-gated RTL
.. ============================================================================

===================================================
r25: Trial and closure of the clock-gated RTL
===================================================

Release 1.3 gates the idle register groups (*Maglic-PRF Range Peak Refiner
Specification*, section 11). This record covers the trial of the gated RTL
in both grades and every layout run that decided something, from commit
550a4ed (release 1.2's layout scripts, the limits with the power goals)
to commit 65d7743, each run to the routed layout in two to four minutes
with four to six flow threads. Thread count does not change the layout:
the 133 MHz base came out the same cell for cell at five and six threads.

1 Trial
=======

The first draft gated 1,039 flops behind 40 gates. Synthesis at 7.5 ns gave
496,609 um2 of logic against 504,961 um2, and the locked testbench passed
unchanged at both periods (39,811 and 44,778 peaks/s). Placement then
missed by far in both grades, on the fitter's multiplier, whose RTL had
not changed::

    u_fit       -6.290   19  u_fit.u_mac.m1_low[21]$_DFF_PN0_/D      (150 MHz)
    u_fit       -3.730   15  u_fit.u_mac.m1_low[22]$_DFF_PN0_/D      (133 MHz)

Timing repair had met +0.423 ns before the legalizer ran. The worst path
alternated between cells at (740, 537) and (1073, 287) um, the two edges
of lane 3's region: the placer had put fitter cells inside that region, and
the legalizer moved them out to both sides after repair. With a
legalization ahead of repair the trial placed at +0.494 ns (133 MHz) and
+0.090 ns (150 MHz).

The trial routed at 52.65% of the free area in the 133 MHz grade and, on
the sign-off power check of that layout, drew 32.45 mW against 39.41 mW.
The 150 MHz grade drew 34.53 mW against 42.49 mW. Power by unit, from
``scripts/power_units.py``, in mW:

================  =========  =========  =========  =========
Unit              133, r17   133 trial  150, r23   150 trial
================  =========  =========  =========  =========
``u_lane`` (4)    19.69      19.83      21.31      21.03
``u_bank`` (8)    5.24       2.39       6.07       2.45
``u_fit``         3.64       3.68       3.74       3.99
``u_ingress``     2.12       0.81       2.25       0.76
``u_zoom``        1.47       0.75       1.58       0.85
``u_format``      1.27       0.56       1.33       0.53
``u_regs``        1.04       0.55       1.06       0.58
``u_array_ctrl``  1.01       0.30       1.01       0.29
Shared tree       1.98       1.69       2.00       1.55
Total             39.41      32.45      42.49      34.53
================  =========  =========  =========  =========

2 Area and placement
====================

The routed area moved by up to 0.7 points between runs of the same RTL.
The runs that decided something are given in the following table (area as
a share of the free area, setup and hold by the flow's extraction).

=====  ====================================================  =======  =======  ==============
Grade  Change                                                Area     Setup    Hold, fast
=====  ====================================================  =======  =======  ==============
133    trial, legalize before repair                         52.65%   +0.064   +0.017
133    pools derived again                                   52.55%   -0.390   +0.052
133    zoom in a region                                      52.20%   +0.152   +0.053
133    formatter's result buffer ungated                     52.09%   +0.261   +0.046
133    array controller's groups ungated, density 0.62       52.34%   +0.471   +0.055
133    pools derived again                                   52.27%   +0.171   +0.034
133    lane regions exclusive                                52.62%   +0.319   +0.058
150    trial, legalize before repair                         53.45%   +0.255   +0.071
150    formatter ungated, mouth bands at 40%                 52.51%   +0.311   +0.011
150    no sizing down, area growth 1.110                     53.49%   +0.009   +0.064
150    pools derived again                                   54.23%   +0.215   +0.069
150    sizing down restored                                  54.22%   +0.210   +0.080
150    lane regions exclusive                                52.86%   +0.133   +0.019
=====  ====================================================  =======  =======  ==============

With the pools derived again, the 133 MHz zoom, which is placed freely,
went to the far end of the west strip, 1.5 mm from lanes 1 and 3, and setup
and recovery at its magnitude registers missed by 0.39 ns. It now takes a
region south of lane 3 and the east column, where it stood in every run
that met timing. In the 150 MHz grade that region stopped global placement
(``GPL-0302``, the uniform density too low for the room left), so that
grade keeps its zoom free, and the placer's density is 0.62 in both.

With every group gated the 133 MHz base fell under the window's edge of
52.3% as printed. The two groups that save the least power for the area
that they remove were left with their load enables: the formatter's
result buffer and the array controller's peak and iteration registers,
each about 0.5 mW for about 1,900 um2. The 150 MHz sizing down was taken
off first, as the plan asks, and the grade then routed over the upper edge,
so it was restored.

The spread came from placement repair, which started anywhere from
-0.5 ns to -9.75 ns, depending on how many fitter cells the placer had put
inside a lane's region. The lane regions are now exclusive, so the placer
keeps other units' cells out of them, and both grades routed near the
middle of the window.

3 Channels and pools
====================

The 150 MHz trial's global route read two tracks over in the channel
between banks 2 and 3, at bank 3's corner, where repair buffers of the
fitter and of a write enable stood::

    global route: overflow 2 on 1 gcell edges, 2 in the channels; WNS -0.128 ns
        comment: capacity:12 usage:14 congestion:2
        bbox = (417.6000, 871.2000) - (424.8000, 878.4000)

A wider cell-free strip (18 um) left one track over outside the channels,
and the band in front of each mouth at 40% density instead of 50% left
none, which the grade now uses.

The clip patch against the gated RTL maps onto 132 to 162 spare cells,
against 244 in release 1.2, since the zeroing now acts on a plain D input.
The pools were derived again on successive bases with ``spare_map.py
derive``, and the counts are the larger of two derivations, raised by 15%
and by two at least. The register file's pool now serves register cells
of the patch too.

4 Not checked here
==================

Sign-off of the final layouts is run r26. The area growth from the scan
netlist was measured again with the spares counted (1.132 at 133 MHz,
1.110 at 150 MHz), so that the floorplan's projection matches the routed
figure.
