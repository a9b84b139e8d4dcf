.. ============================================================================
.. r35_rect_trial.rst - derivative's routed trials, width, lead and freeze
.. ============================================================================

=====================================================================
r35: Routed trials of the derivative, its width, lead and freeze
=====================================================================

After run r34 the derivative routes. Its routed trials set the SRAM
branch, the channel width and the width W, and the outline, pins and bank
places were frozen from the last of them. The work tree was on commit
22c6783; the flow and the frozen outline were committed as 99c8f46. Every
trial ran from synthesis through the routed repair with release 1.4's
corner model and margin rule (0.21 ns setup, 0.05 ns hold).

1 SRAM clock lead
=================

The first routed trial (W = 1,860.48 um, the L's branch and 74.00 um
channels) met setup and hold but not the lead:

::

   FAIL  sram_lead   SRAM clock lead 1.247 to 1.252 ns, limits 0.8 to 1.2 ns
   PASS  sram_slew   SRAM clock pin slew up to 0.103 ns, limit 0.2 ns

``clk_core`` stands at the middle of the strip between the columns, so the
branch's two legs to the column buffers are equal but 0.81 mm long, against
the L's 1.06 and 1.13 mm, while the register tree spans 1.85 mm and is as
deep as the L's. The branches tried are given in the following table.

======================================  ================  ===========  =========================
Branch                                  Lead, slow        SRAM slew    Result
======================================  ================  ===========  =========================
x16 root and column buffers (the L's)   1.247-1.252 ns    0.103 ns     lead over 1.2 ns
Column buffers on the outer sides       -                 -            channel overflow 6 at
                                                                       global route, stopped
x8 root and column buffers              1.085-1.141 ns    0.266 ns     slew over 0.2 ns
x4 root, x16 column buffers             0.962-0.999 ns    0.199 ns     slew at the bound
x8 root, x16 column buffers             1.140-1.173 ns    0.175 ns     inside, 27 ps to spare
same, on a later layout                 1.259-1.265 ns    0.110 ns     over: the tree's mean
                                                                       insertion rose 76 ps
Delay cell ahead of an x16 root         1.008-1.018 ns    0.116 ns     chosen
======================================  ================  ===========  =========================

A lead near the bound does not hold from one layout to the next, so a
delay cell (``sg13g2_dlygate4sd1_1``, about 0.25 ns at slow) now stands
between the port and the branch's root buffer in the derivative
(``CTS_SRAM_DELAY_CELL``), and both levels keep x16 buffers for the slew.

2 Channels that open at both ends
=================================

Two of five trials with 74.00 um channels stopped at global route with
overflow in the channel between banks 2 and 3, for example:

::

   global route: overflow 3 on 3 gcell edges, 2 in the channels; WNS -0.398 ns, TNS -9.7 ns

Counted on the routed wires of a clean trial, 71 nets crossed the middle of
that channel without a pin in its pair, beside its own 75, and 31 crossed
the channel between banks 0 and 1; the east column's channels carried 16
and 10. These are nets between the west strip (fitter, formatter, register
file) and the strip between the columns, which take the open channel as a
short way. The floorplan now adds 72 passing nets to the 122 that leave a
pair (``CHANNEL_PASS_NETS``), which gives 81.5 um of tracks and a channel
of 83.16 um (85.34 um between the macros), and the band below the columns
shrinks from 67 to 61 rows.

3 Width
=======

The routed cell area moved between trials by far more than a site of width
moves the utilization, so W was taken from routed trials at several widths.
The trials are given in the following table, with the channel in um, the
floorplan's growth g, the routed base's utilization exactly and as the
target check prints it, and the overflow at global route.

==========  ==============  ==========  ================  ===========  ============================
W, um       Channel, g      Cells, um2  Utilization       Overflow     Note
==========  ==============  ==========  ================  ===========  ============================
1,860.48    74.00, 1.132    644,547     53.02%, 53.0      1            L's branch
1,860.48    74.00, 1.132    643,718     52.95%, 52.9      1            x8 root
1,859.52    74.00, 1.132    645,025     53.10%, 53.1      1            x8 root
1,859.04    74.00, 1.132    647,253     53.30%, 53.3      -            x8 root
1,860.00    74.00, 1.132    -           -                 3 (2 in a    stopped
                                                          channel)
1,860.48    85.34, 1.132    640,988     52.73%, 52.7      0            x8 root
1,860.00    85.34, 1.132    -           -                 6, channel   stopped
1,856.16    85.34, 1.132    641,093     52.90%, 52.9      0            x8 root
1,855.68    85.34, 1.132    640,472     52.87%, 52.9      0            x8 root
1,853.76    85.34, 1.132    642,220     53.09%, 53.1      0            x8 root
1,852.80    85.34, 1.132    -           -                 -            floorplan projected 53.76%,
                                                                       outside the window
1,853.76    85.34, 1.117    641,053     52.99%, 53.0      0            x8 root, lead 1.26 ns
1,854.72    85.34, 1.117    643,513     53.16%, 53.2      0            x8 root
1,855.68    85.34, 1.117    638,317     52.69%, 52.7      1            x8 root
1,853.76    85.34, 1.117    642,457     53.11%, 53.1      0            delay cell, frozen
1,854.72    85.34, 1.117    -           -                 2, channel   delay cell, stopped
1,855.68    85.34, 1.117    -           -                 13, channel  delay cell, stopped
1,854.24    85.34, 1.117    -           -                 24, channel  delay cell, stopped
1,853.28    85.34, 1.117    -           -                 3, channel   delay cell, stopped
==========  ==============  ==========  ================  ===========  ============================

The floorplan's growth from the scan netlist was the L's 1.132, which
projected 53.76% at 1,852.80 um and stopped the floorplan. The derivative's
own trials give 1.117 (640,472 to 642,220 um\ :sup:`2` over 574,129
um\ :sup:`2`), which the derivative now uses for its regions, strips and
projection; with it the floorplan projects 53.01% at 1,853.76 um and would
give W = 1,854.24 um from the area alone. The growth after placement is
the L's, 1.052 (610,705 to 642,220 um\ :sup:`2` less 5,708 of spares).

W = 1,853.76 um routed nearest 53.0% as printed in both of its trials with
the final channel (53.0% and 53.1%). No cell, halo, density, margin or seed
was chosen for the area.

4 Freeze
========

The outline, pins and bank places were written from the routed DEF of the
delay-cell trial at 1,853.76 um (``make GRADE=rect freeze-outline``). The
floorplan rebuilt from the frozen file gives the trial's floorplan DEF byte
for byte, so the content stamps leave every later stage as it was; the
placed layout passes ``make GRADE=rect check-outline`` and its self-test.

5 Routed trial at the frozen outline
====================================

The routed base is given in the following table.

==================================  =============================
Figure                              Frozen trial
==================================  =============================
Placement, setup with ideal clocks  +0.730 ns
After the tree, setup / hold fast   +0.481 / +0.035 ns
Global route: overflow, setup       0 (0 in the channels), -0.270
Routed repair, passes               4, margins not all met: 18
                                    clock pins over the 0.17 ns aim
Setup, slow (flow)                  +0.492 ns
Hold, slow / fast (flow)            +0.141 / +0.051 ns
Utilization                         53.11% (642,457 um2)
SRAM lead, slow                     1.008-1.018 ns
SRAM pin slew, slow                 0.116 ns
Leaf sinks                          at most 6
Register clock slew, slow / typ     0.150 / 0.112 ns
``clk_core`` insertion, spread      1.80 ns mean, 0.77 ns
Read data to lane inputs            +2.876 ns, up to 1,706 um
Lanes to zoom / zoom to lanes       +0.611 / +5.548 ns
Ingress to banks                    +3.031 ns, up to 1,810 um
==================================  =============================

6 Open after this run
=====================

- In four of the five trials with the final settings, global route
  overflowed in the channel between banks 2 and 3 by 2 to 24 tracks, at its
  west end (x = 417 to 475 um), where the passing nets enter it. The frozen
  trial had none. Closure must find the cause there before it routes.
- The routed repair ended with 18 register clock pins over its 0.17 ns aim
  at slow, so no pass met every margin; hold at fast ended at +0.051 ns.
- The ingress region's density is 50.8% (56.1% with the spares) against
  the late-change provision's 45%, since the ingress strip holds its region
  area exactly and the tree's and repair's cells now join it.
- The band's regions hold 119% of their region areas.
