.. ============================================================================
.. r46_feed_and_area.rst - the two grades closed again on every target
.. ============================================================================

=========================================================
r46: The two grades closed again on every target
=========================================================

1 Misses
========

Release 1.5.2 (runs r43 and r44) missed two targets of the project's own
check while the sign-off command passed: the 133 MHz grade's VSS drop was
1.55% against the grid's aim of 1.5%, and the 150 MHz grade's utilization
53.8% against the window's upper edge of 53.7%. Release 1.5 had 0.51% and
53.5% on the same outline, pins and grid. This run mends both in the flow
and builds both grades again, each base and its clip-marking revision. The
RTL, constraints, pins, grid, feed points and spare pools are unchanged,
and the derivative is not built again here (its settings leave both new
steps off).

2 The 133 MHz grade's drop
==========================

The worst VSS point was the rail at y = 623.7 um, which runs from x =
3.84 um to bank 5's halo at x = 1,072.8 um and is joined to the TopMetal1
straps at x = 24 to 931 um; the next VSS strap, at x = 1,082 um, lies on
the bank. Its last 142 um are fed from one side only. The two rows beside
it held 259 uW of cells between x = 931 um and the halo, against 20 to
40 uW in the other rows of that strip, and 178 uW of it in four clock
buffers: ``clkbuf_5_3__f_clk_core`` (66 uW) and three copies of the split
leaf drivers (42, 35 and 35 uW). Release 1.5's layout had no such cluster.

The fixes were judged on the release's routed layout with the sign-off
command's own drop script, fed with that run's instance powers and the
layout's DEF (0.51% and 1.55%, as signed off):

=============================================  ===========  ===========
Clock cells of the stretches fed from one      VDD          VSS
side, moved along their rows (not legalized)
=============================================  ===========  ===========
Where they stood (release 1.5.2)               0.51%        1.55%
To within 75.6 um of the strap (half the       0.50%        1.46%
pitch)
To within 30 um                                0.48%        1.33%
Onto the strap                                 0.43%        0.40%
=============================================  ===========  ===========

The current of a cluster runs along one rail to one via stack wherever it
stands in such a stretch, so the clock cells must leave the stretch. The
first flow moved them there after the tree and again in each routed repair
pass; legalization put 94 to 151 of them back each pass, the moves shifted
the tree, and the repair ran its four passes without meeting its margins
(setup +0.155 ns against 0.21 ns). The flow now moves every clock cell
(tree buffers, clock gates and the SRAM branch) out of the stretches once,
in the tree stage, and legalizes the clock cells alone with every other
cell held and the stretches blocked (``flow/feed_reach.tcl``,
``CTS_FEED_REACH = 0``): 227 cells moved. A leaf driver that the routed
repair moves to its loads stops short of a stretch. Four buf_4 leaf
drivers of lane 2 and bank 2 stay 121 to 125 um inside the VDD stretch
east of the west bank column, between the bank and a region that new
cells do not join.

The register leaves then arrived about 30 ps later (mean insertion 1.773
ns at slow against 1.743 ns), and the SRAM clock lead read 1.163 to
1.205 ns against its window of 0.8 to 1.2 ns, a miss of the project's
clock report and target check. A buf_2 ahead of the branch's root
(``CTS_SRAM_DELAY_CELL``) brings it to 1.013 to 1.051 ns. With it the
routed repair met its margins in its third pass.

3 The 150 MHz grade's area
==========================

Release 1.5.2's layout grew from 632,453 um2 placed to 655,643 um2 after
the tree stage, against 633,723 and 649,463 um2 in release 1.5. The
synthesis of the mended RTL left the fitter's multiplier 0.36 ns slower at
placement (worst -0.199 ns against +0.158 ns), and the tree stage's setup
repair started from -1.666 ns on a clock gate enable of the fitter (-0.863
ns in release 1.5) and sized 2,705 cells up, ending at -0.112 ns. The
grade's sizing down after it, which keeps 0.1 ns, then found nothing to
give back on estimated wires. On the routed layout of run r43, timed on
its own extraction, the same sizing down at 0.25 ns of setup gave back
6,813 um2 and left 0.230 ns of setup and the hold unchanged.

The flow now sizes down once on the routed layout: the first layout of
the routed repair that meets every margin gives its setup slack over
0.25 ns to smaller cells, and the next pass times the result on its own
extraction (``ECO_RECOVER_MARGIN = 0.25``, at most six passes). In this
run the third pass met every margin and sized 660,064 um2 down to 653,806
um2, the fourth sized up leaf drivers of six register clock pins over the
slew aim, and the fifth met every margin.

With the clock cells moved out of the stretches as well, the grade's global
route overflowed a channel by one track and read -0.57 ns of setup, so the
grade keeps its tree as built. Its drop is 0.35% on each rail. Up to its
routed repair's third pass its layout is run r43's, DEF for DEF.

4 Figures
=========

Each level was built in a working tree of commit e99a146's flow and signed
off with ``--record`` (``make signoff-grade``, 6 flow threads and 6 sign-off
workers each, the two grades side by side). Each gave SIGNOFF PASS, and the
project's own checks passed on each: scan shift, the four-state reset
simulation, the clock report, the target check, the late-change report,
the path report, the correlation with the sign-off command (worst slacks
within 30 ps), and for each clip-marking revision the grid and layer
comparisons and the proof of its netlist against the patched RTL's
reference.

=======================  ========  ==============  ===========  ===========  ======  ========
Level                    Setup,    Hold, slow,     Utilization  IR drop      Power,  Port
                         slow, ns  fast, ns                     VDD, VSS     mW      skew, ns
=======================  ========  ==============  ===========  ===========  ======  ========
``maglic_prf``           +0.297    +0.086, +0.050  52.4%        0.34, 0.47%  34.07   0.256
``maglic_prf_eco``       +0.297    +0.085, +0.052  52.4%        0.34, 0.47%  34.15   0.254
``maglic_prf_150``       +0.231    +0.128, +0.052  53.3%        0.35, 0.35%  35.34   0.275
``maglic_prf_150_eco``   +0.229    +0.128, +0.052  53.3%        0.35, 0.35%  35.40   0.275
=======================  ========  ==============  ===========  ===========  ======  ========

The mutation check caught 26 of 30 and 20 of 20 on each level. The SRAM
clock lead is 1.013 to 1.051 ns (133 MHz) and 1.061 to 1.105 ns (150 MHz).
The 150 MHz grade's clip patch used 153 spares and the 133 MHz grade's
193. The 133 MHz grade's power rose from 33.73 to 34.07 mW against
its limit of 34.7 mW, with the longer clock wires from the moved cells.

5 Not checked
=============

- No clean checkout was built in this run, and the first 133 MHz layout
  with the cells legalized out (r46c in ``runs/runs.csv``, 0.35% and 0.44%
  at sign-off, its lead 1.163 to 1.205 ns) was built before the buffer
  ahead of the branch. Run r47 builds all six levels from a clean
  checkout.
- The drops of section 2's table are estimates on a layout whose moved
  cells overlap others, with the instance powers of run r44; only the
  signed-off figures of section 4 are the layouts' own.
- The rule leaves the 150 MHz grade and the derivative with clock cells
  in stretches fed from one side, where their drops (0.35% and 0.23%) are
  far below the aim.
