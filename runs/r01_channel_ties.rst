.. ============================================================================
.. r01_channel_ties.rst - channel overflow from shared tie cells
.. ============================================================================

====================================
r01: Channel overflow from tie cells
====================================

The flow was first run to global route on a stand-in top level that held
the eight bank wrappers, the select and a few boundary registers, with the
two clocks constrained. Every channel between facing banks overflowed,
although only about 130 nets leave each channel.

Cause
=====

The SRAM wrapper ties 107 pins of each macro (A_BM, the BIST port and
A_DLY) to constants. Synthesis drove them from one tie cell through a tree
of buffers, so each tied pin drew a wire along the channel from wherever
that buffer was placed. Each gcell row of the channel carried 22 to 35
horizontal wires against a capacity of 20 to 22.

Fix
===

The placement stage now removes the buffers behind tie cells and gives
every tied pin a tie cell of its own, which the placer puts beside the pin.
The channel width is also derived from the pair's own cells (scan flops
included) at 45% density, next to the track demand, because the wrappers'
152 flops filled 62% of the rows of the first channel.

=======================  ==============  =============
Figure                   Before (r01a)   After (r01b)
=======================  ==============  =============
Channel width            60.48 um        64.26 um
Overflow, whole block    7,603           0
Overflow, channels       4,569           0
=======================  ==============  =============

The stand-in had no real logic, so its timing figures say nothing about
the design.
