.. ============================================================================
.. r34_rect_global_route.rst - derivative to global route, regions and tree
.. ============================================================================

=====================================================================
r34: The derivative to global route, new cells and the regions
=====================================================================

The derivative (``maglic_prf_rect``, the 133 MHz grade's netlist in the
900 um rectangle) ran from synthesis to global route at the trial width of
1,860.48 um, in the work tree on commit bfe26d2 and then on 22c6783. The
synthesized netlist equals the 133 MHz grade's byte for byte. Four attempts
were made. Each was judged at placement and global route, and none went on
to detailed routing until the last.

1 First sizing: the zoom's region overfull
==========================================

The first floorplan gave the west strip its units' full region area
(442.08 um) and the strip between the columns the rest (497.36 um). Lanes 0
and 1 with the select then needed 345,500 um\ :sup:`2` against 320,200 in
that strip, lane 1's box reached into the band below the columns, and the
zoom kept 25,027 um\ :sup:`2` for 64,016 um\ :sup:`2` of region area.
Global placement stopped:

::

   [ERROR GPL-0301] Utilization 119.656 % exceeds 100% in region zoom.

The region areas of all units together exceed the free area by 3.4%,
because the ingress (45%) and the channels (40%) are sized below the target
density. The strips now share the room in proportion to their units' region
areas (west 424.80 um, 96% of its need; between the columns with the band,
96%), and each box in the strip between the columns and in the band takes
its share in proportion too (104% and 110% of the rule's area).

2 Cells outside the regions
===========================

The second attempt placed with a worst slack of +0.335 ns and reached
global route with this result:

::

   global route: overflow 11149 on 3606 gcell edges, 4083 in the channels; WNS -0.861 ns, TNS -29.3 ns

All of the overflow was horizontal, at x = 400 to 900 um: in the west
column's channels, over its banks and in the band below it. 1,753 nets
crossed the west column. About 600 of them were leaf clock nets whose
buffers stood in the west strip, up to 700 um from their flops, for
example ``clkbuf_leaf_0_u_lane_1__u_lane__0001_`` at (409.4, 672.8) um
driving lane 1's flops at (1,021.9, 298.6) um. The lanes' exclusive
regions, with the select's and the zoom's, cover the whole strip between
the columns and the band below them, and the legalizer keeps a cell of no
region out of every region, so it moved the tree's and repair's cells to
the nearest free rows, across the column. In the L the regions leave room
between them, so this did not arise there.

Fix 1: before each legalization, a cell without a region joins the region
that holds its centre (``join_regions``, on for the derivative only). 807
cells joined at placement. Global route then read an overflow of 603 (191
in the channels) and a worst slack of -0.737 ns, and 1,415 nets still
crossed the column, because the tree builder had itself placed its buffers
outside the regions ("CTS-0907: The rows have little room left").

Fix 2: after the tree is built, each clock buffer whose loads all lie in one
region moves to the centre of its loads and joins that region, leaves first
and then each level above them (``join_clock_buffers``). 1,035 buffers
moved.

3 Result
========

The results of the three attempts that reached global route are given in
the following table.

==============================  ==========  ==========  ==========
Figure                          Attempt 2   Fix 1       Fix 2
==============================  ==========  ==========  ==========
Nets across the west column     1,753       1,415       638
Setup after the tree, slow      +0.020      +0.020      +0.339
Overflow at global route        11,149      603         1
of it in the channels           4,083       191         0
Setup at global route, slow     -0.861      -0.737      -0.144
Hold at global route            -0.370      -0.352      +0.022
==============================  ==========  ==========  ==========

The last attempt went on to detailed routing and the routed repair (run
r35). The single overflow edge lies in the band below the west column,
outside any channel, and the routed layout has none. The remaining nets
across the column are the fitter's with the zoom, the lanes and the array
controller (about 250), repair buffers on those paths and the clock's
trunk. Nothing was left unchecked at these stages.
