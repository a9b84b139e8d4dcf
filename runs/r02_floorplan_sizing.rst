.. ============================================================================
.. r02_floorplan_sizing.rst - side, channels and grid of the floorplan
.. ============================================================================

=====================================
r02: Side, channels and grid sizing
=====================================

The floorplan script derives the side S, the channel width and the bank
places from the synthesized netlist at every run, so the figures below
follow the committed RTL of r08 (four lanes). They are frozen with the pins at RTL
freeze.

Side
====

The cell area after synthesis is raised by the exact area of the scan
swap and then by a growth factor of 1.15 for the clock tree, the scan_en
tree, repair buffers and resizing. At 53% this gives the area the core
must leave free. The banks with their halos are added, each against an
outer core edge and so with its halo on three sides. The core is the L
inset by the margin, so (S - 2m)^2 - S^2/4 equals that sum.

=================================  ==============
Quantity                           r08
=================================  ==============
Synthesized cell area              512,332 um2
Scan swap                          +68,526 um2
Target after growth at 53%         1,260,400 um2
Banks with halos                   434,390 um2
Side S (on a 6.72 um step)         1,518.72 um
Free area                          1.272 mm2
=================================  ==============

The placed design fills 48.1% of the free area. The clock tree, hold
buffers and repair on routed wires are taken to add another 10%, which
gives 53.0% against the check's 53% +- 3%.

Channels
========

About 130 nets leave each facing pair (124 to 128 counted on the netlist).
They run along the channel on Metal3 and Metal5, whose pitch of 0.42 um
gives 4.76 tracks per um across the channel. At half of those tracks for
the leaving nets, 128 nets need 53.8 um. The pair's own cells, 152 scan
flops of the address, data and read registers with their logic, take
10,088 um2, which at 45% over the 416.64 um bank width needs 53.8 um of
rows plus the two 5 um halos. The larger figure, rounded up to whole rows,
gives 64.26 um. Global routing of r08 shows no overflow in any channel.

Power grid
==========

Each row is fed by its Metal1 rails (0.44 um, 0.307 ohm per um) from the
TopMetal1 straps, which are the block's supply pins, so the static drop
inside the block is that of the rails between straps and of the via
stacks. With a pessimistic 100 mW over the free area, three times denser
in the lanes, a rail carries 0.63 uA per um. Between straps of one net
151.2 um apart the rail drops j r L^2 / 8 = 0.55 mV, and the via stack at
a strap carries 95 uA through about 3 ohm, 0.3 mV, together under 0.1% of
1.2 V. The pitch is therefore set by the banks rather than by drop: at
151.2 um every bank is crossed by at least two straps of each net, which
the Metal5 straps over the bank (2 um wide, 20 um pitch, across its Metal4
supply pins) join. Sign-off's drop figure, with the workload's power, is
still to be measured after routing.
