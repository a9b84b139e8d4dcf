.. ============================================================================
.. r39_rect_closure.rst - closure and sign-off of the derivative
.. ============================================================================

=========================================================
r39: Closure and sign-off of the derivative, both levels
=========================================================

``make GRADE=rect signoff-grade SIGNOFF_FLAGS=--record`` ran in the working
repository on commit a10e313 with ten sign-off cores. It rebuilt the base
from placement on the frozen floorplan, wrote the views of both revisions,
made the clip-marking revision on the closed base by the released script
and patch, and recorded the figures of both levels in ``runs/signoff.csv``.
The base's record check failed on the trial's pending row for the record,
which was still in ``signoff/pending``. With the trial's rows taken out,
the sign-off command ran again on both levels without ``--record`` and
compared every figure with the record. The console lines of that run are
in ``runs/r39_signoff_excerpt.txt``.

::

   SIGNOFF PASS maglic_prf_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maglic_prf_rect_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both levels: the supply feed points, the scan
shift through the eight chains, the four-state reset simulation of the
netlist, the clock report at three corners, the targets, the late-change
report, the path report, the correlation with the sign-off command, the
grid and layers of the change against the base, and the proof of the
changed netlist against the patched RTL's reference.

1 Figures
=========

The closure's figures against the trial's are given in the following
table. The trial's are the frozen layout of run r35 with the sign-off
figures of run r37.

=================================  ====================  ====================
Figure                             Trial (r35, r37)      Closure (r39)
=================================  ====================  ====================
Setup, slow, base / clip           +0.493 / -2.271 ns    +0.440 / +0.441 ns
Hold, fast, base / clip            +0.051 / +0.022 ns    +0.052 / +0.052 ns
Hold, slow, base                   +0.141 ns             +0.219 ns
Routed cell area, utilization      642,457 um2, 53.1%    636,537 um2, 52.6%
Register tree, mean insertion      1.80 ns               1.40 ns
and spread, slow                   0.77 ns               0.33 ns
Port registers' clock skew         -                     0.123 ns
SRAM lead, slow                    1.008 to 1.018 ns     0.928 to 0.942 ns
Repair passes, pins over the aim   4, 18                 2, 0
Power, base / clip                 32.29 mW / -          31.80 / 31.88 mW
IR drop, VDD / VSS                 0.14% / 0.27%         0.16% / 0.29%
Late-change density                50.8% (56.1%)         38.5% (43.1%)
Clip: spares, nets rerouted        210, 427              210, 393
Clip: worst changed path           -2.271 ns             +1.14 ns
=================================  ====================  ====================

The correlation of the flow with the sign-off command, flow less
sign-off, is given in the following lines.

::

   base   setup_slow    +0.4390   +0.4402   -0.0012
   base   hold_slow     +0.2217   +0.2189   +0.0028
   base   hold_fast     +0.0521   +0.0520   +0.0001
   clip   setup_slow    +0.4397   +0.4410   -0.0013
   clip   hold_slow     +0.2161   +0.2150   +0.0011
   clip   hold_fast     +0.0504   +0.0522   -0.0018

2 Margins
=========

Every endpoint's slack was compared between the base and the clip-marking
revision on the correlation's endpoint files. At the one setup endpoint
under 0.5 ns the revision loses nothing; under 1 ns the largest loss is
0.037 ns at ``u_zoom.mag_q[24]``. The largest hold loss is 0.026 ns at
fast and 0.077 ns at slow, both at ``u_regs.reg_rdata[1]``, which keeps
0.32 and 0.85 ns. With the flow's residual of 1.3 and 2.8 ps, release
1.4's rule gives margins of 0.01 ns of setup and 0.04 ns of hold, under
the 0.21 and 0.05 ns that the flow keeps.

3 Views and density
===================

``make views`` and ``make eco-views`` with ``GRADE=rect`` wrote the GDS,
netlist, LEF abstract, Liberty at each corner (one session a corner),
SPEF at each corner and SDC by mode for both revisions. The drawn
density of each layer (``make layer-density``) differs between the
revisions on Metal2 to Metal5 by at most 0.2 points.

4 Not run
=========

The sign-off's record check of the base ran in the second run only; the
first run wrote its figures. The placement seeds of run r38 were not
taken past global route.
