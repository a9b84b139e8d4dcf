.. ============================================================================
.. r09_tree_and_channels.rst - clock tree, SRAM branch, channel mouths
.. ============================================================================

===============================================
r09: Clock tree, SRAM branch and channel mouths
===============================================

The first runs with the clock tree stage (commit 8a00c20 and the work tree
after it) built the register trees, the SRAM branch and the repair at the
slow and fast corners, and then overflowed at global route. This record
gives the diagnosis and the settings that followed. All figures are from
``groute.txt`` and ``cts.txt`` of each run, at the slow corner on estimated
wires.

1 SRAM branch
=============

The tree builder, given the SRAM clock pins with the registers, would have
balanced them with the register leaves. They are taken off the tree before
it is built and hung on a branch from the clock port. A first branch of four
levels of sg13g2_buf_8 (root, a repeater halfway on each leg, a buffer beside
each column, a buffer in each channel) reached the macro pins at 0.88 to
0.91 ns, against register leaves near 1.5 ns: a lead of about 0.6 ns. The
buffers also left their planned places: cells of no region are kept out of
the regions, and the channels are regions. With two levels of sg13g2_buf_16
(root at the port, one buffer beside each column driving its four pins) and
each buffer added to the region that holds its place, the pins see 0.66 to
0.69 ns with 0.15 ns of slew, and the lead on extracted wires is 1.13 to
1.17 ns (clock report of run r11).

2 Overflow after the tree
=========================

With the tree in, global route overflowed where it had not before.

==================================================  ========  ========  =========
Run                                                 Overflow  Channels  WNS (ns)
==================================================  ========  ========  =========
Placement only (r08)                                0         0         +0.055
Tree, no repair                                     910       1         -1.159
Tree, repair, hold margin 0.1, channel 64.26 um     4,300     997       -0.374
Same, capacity held back 0.15/0.2/0.05              1,424     348       -0.262
Hold margin 0.03, 0.15/0.2/0.05                     193       45        -0.156
Hold margin 0.03, 0.1/0.15/0                        39        26        -0.226
Hold margin 0.03, channel 71.82 um, 0.15/0.2/0.05   0         0         +0.273
Hold margin 0.03, channel 71.82 um, 0.3/0.3/0.1     0         0         +0.267
==================================================  ========  ========  =========

The table is introduced by the causes found in the congestion reports:

- Without repair the tree alone gave 910 overflow, almost all vertical, in
  the strip between the west column and the ingress (x 400 to 800 um, y 800
  to 1,100 um), where the buses of banks 0 to 3 run south to the select.
- The repair at a hold margin of 0.1 ns inserted 536 hold cells: 250 on
  scan paths between read data registers of different clock branches, and
  six on each SRAM data input. Most of them stand in the channels, and the
  overflow sat at the channel mouths (x 396 to 424 um), one or two Metal3
  and Metal5 tracks over capacity per gcell.
- A margin of 0.03 ns halved the hold cells (328). The channel width was set
  by cell area at a density of 0.45 (63.8 um of rows, 64.26 um), not by the
  track demand (53.8 um). A density of 0.40 gives 71.82 um, and S stays
  1,518.72 um because the column height was not the binding term.

The adopted settings are the channel density of 0.40, the hold margin of
0.03 ns at the tree, and the former capacity held back (0.3, 0.3, 0.1). The
SRAM inputs' own hold margin is left to the routed repair and sign-off
(run r10).

Not checked here: detailed routing and sign-off timing, which follow in
r10.
