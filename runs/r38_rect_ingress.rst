.. ============================================================================
.. r38_rect_ingress.rst - ingress arrangements, repair and tree of the derivative
.. ============================================================================

=========================================================================
r38: Ingress arrangements, routed repair and clock tree of the derivative
=========================================================================

The derivative's ingress region was designed again inside the frozen
outline, and each arrangement was taken through the routed repair and the
clip-marking revision. Each ran from a copy of the working tree in its own
build folder, on the frozen floorplan and grid of run r37. The weighing
found two faults of the flow, in the routed repair and in the clock tree,
and both were fixed before the closure. The arrangements and their reasons
are given in the specification, section 13.12.

1 Arrangements
==============

The first four runs used the flow of commit 17c290c with the new region
script. Three of them gave the following result.

- The band's east end alone, 286 um wide, left the band's lanes and zoom
  at 143% of their rule, and global placement stopped:
  ``[ERROR GPL-0302] Target density 0.6200 is too low for the available free area.``
- The corner (the strip to the snapshot pins' top and a box of the band),
  sized with the ingress's growth of 1.273, left the band at 131% and
  stopped in the same way.
- The corner sized with the design's growth of 1.117 placed, but its base
  missed recovery by -1.657 ns after the routed repair.

The cause of the last result was in the routed repair, not in the region.
A leaf driver that is still over the clock slew aim at its largest size is
moved to the centre of its loads. Three such drivers also fed buffers of
the tree, and the pass then timed their moved nets on estimates. The
debug timing of the pass, taken right after the move, read a branch 1.3 ns
late:

::

   worst hold fast -1.62
     5    0.297    0.075    1.311    1.972 ^ clkbuf_leaf_18_clk_core/X (sg13g2_buf_16)
   moved clkbuf_leaf_8_clk_core sg13g2_buf_16 1328815 251346

The hold repair of the same pass then padded 546 endpoints with 1,204
buffers, five of them on the reset trunk, and once the route had restored
the clocks the padding cost recovery. In the derivative only a driver
whose loads are all clock pins now moves (``ECO_LEAF_MOVE = registers``).
The L keeps its released repair, since its layouts must stay release 1.4's.
The first pass's hold buffers then fell from 866 to 109 on the strip
arrangement and from 1,204 to 69 on the corner.

The arrangements with the repair fixed are given in the following table.
All are at slow, and changed paths are the clip-marking revision's new
paths inside the ingress and at the formatter's record register.

=========================  ==========  =========  =============  ==========  ==========
Arrangement                Band's      Base       Density,       Changed     Changed
                           regions     setup, ns  without /      paths,      paths,
                                                  with spares    ingress     formatter
=========================  ==========  =========  =============  ==========  ==========
Corner at growth 1.117     128%        +0.226     46.4% / 51.3%  +2.03       +1.56
Corner, band box held at   128%        +0.033     40.7% / 45.0%  +1.22       +1.07
93 um, strip to 744.6 um
Strip with a 53.6 um foot  124%        +0.311     42.0% / 46.3%  +1.72       +0.83
=========================  ==========  =========  =============  ==========  ==========

The strip with a box of the band at its foot was chosen (commit d0c9f78).
Its first sign-off passed every check of the base but the record. The
clip-marking revision passed the setup and slew checks that it had missed
in run r37, and failed only the port registers' clock skew:

::

   FAIL  clocks       15 of 16 items passed, 150 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.50359 ns (at most 0.5), u_ingress.in_data_q[1]$_DFF_PN0_/CLK at 2.113, mean 1.61; 7 of 122 port registers over

The base had passed the same check with 0.4989 ns.

2 Clock tree
============

The snapshot input registers were clocked 0.5 ns after the port
registers' mean, because the register tree's upper buffers all stood in
the west strip. The tree builder keeps its buffers out of every region, and
in the derivative the regions cover the strip between the columns and the
band, so the builder placed them where room was left. The clock of
``u_ingress.in_data_q[1]`` ran from the port at x = 1,105 um to the root at
x = 359 um, east to x = 1,142 um, back west to x = 400 um, and east again to
x = 1,830 um. Right after the builder ran, the buffers of bank 4's gate,
in the east column, stood at x = 406 um.

The builder now runs with the regions taken away, and they are made again
with their members after it (``CTS_HIDE_REGIONS``). The register tree's
figures at the tree, before routing, are given in the following table.

=============================  ============  ============  ============
Figure at the tree, slow       Regions kept  Units' only   All hidden
                                             hidden
=============================  ============  ============  ============
Mean insertion                 2.140 ns      1.694 ns      1.624 ns
Spread                         1.856 ns      0.909 ns      0.344 ns
Register clock slew, largest   0.411 ns      0.094 ns      0.077 ns
=============================  ============  ============  ============

With the channels' regions kept, the buffers of the banks' gates stood
outside the channels and their spread stayed at 0.9 ns, so every region
is hidden. The shallower tree lowered the SRAM lead. With the trial's delay
cell ahead of the SRAM branch the lead read 0.648 ns at the tree. With a
larger delay cell (``sg13g2_dlygate4sd3_1``) it read 0.34 ns, and the
macros' input hold then put 173 hold buffers at the west mouths of the west
column's channels, which overflowed there by 11 and 12 in two runs. Without the delay cell the lead reads 0.96 ns at
the tree, and the delay cell was removed.

3 Pools
=======

The write data pool holds 24 more cells of the types that the full-scale
compare takes (four each of ``nor4_1``, ``nand4_1``, ``nand3_1`` and
``o21ai_1``, two ``a21oi_1`` and six ``inv_1``). The ingress region's
size counts its pools' ties, which took it from 64,569 to 66,069
um\ :sup:`2`. The connections between the ingress's spares that cross
between the two pools fell from 28 to 11 of 182.

4 Closure layout
================

The closure layout is commit a10e313. Its routed repair met every margin
in its second pass, with no register clock pin over the aim, and the
layout equals byte for byte that of the copy in which it was first built.
Its figures against the chosen arrangement's first layout are given in
the following table.

=================================  ================  ================
Figure, slow unless named          d0c9f78           a10e313
=================================  ================  ================
Base setup, routed repair          +0.311 ns         +0.439 ns
Hold, slow / fast                  +0.134 / +0.051   +0.222 / +0.052
Repair passes, margins met         4, no             2, yes
Clock pins over 0.17 ns            11                0
Clip-marking changed paths,        +1.72 / +0.83     +2.17 / +1.14
ingress / formatter
Pool crossings                     28 of 180         11 of 182
Late-change density                42.0% / 46.3%     38.5% / 43.1%
Lanes to zoom                      +0.570 ns         +0.574 ns
Read data to lanes                 +2.942 ns         +3.116 ns
Ingress to banks                   +2.627 ns         +3.082 ns
Routed cell area                   -                 636,537 um2
=================================  ================  ================

5 Placement seeds
=================

The closure flow was taken to global route at placement seeds 2 and 3.
Neither showed overflow in a channel. Seed 2 read one gcell edge over by
one track in lane 2's region, at x = 620 um on a TopMetal1 strap's via
stack, and seed 3 read none. The closure layout's own global route read
three such edges at the same strap, which detailed routing cleared. Its
full global route of the final layout reads no overflow.

6 Not run or not kept
=====================

The placement seeds were taken to global route only. The layouts of the
arrangements not chosen were not kept, and their figures come from their
run logs.
