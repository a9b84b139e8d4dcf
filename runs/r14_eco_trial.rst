.. ============================================================================
.. r14_eco_trial.rst - trial of the clip-marking ECO on the routed base
.. ============================================================================

====================================================
r14: Trial of the clip-marking ECO on run r12
====================================================

Before the base was closed again on the outline of run r13, the ECO script
(``flow/clip_eco.tcl`` with ``scripts/clip_eco_netlist.py`` and the
equivalence step that finds the changed points) was tried on the routed
database of run r12, to count the cells that it adds, moves, resizes and
removes, to see where its flops and gates land, and to learn what the base
should leave for it. The patched RTL was ``eco/clip_rtl.patch`` as
committed in 5837115. The script ran in 17 s on four threads, the proof of
the ECO netlist against the patched RTL's synthesized netlist in 13 s.

1 Changed points
================

The equivalence step between the base and the patched synthesized netlists,
registers paired by name, listed the D pins of the 32 write data register
bits of ``prf_ingress``, the D pins of ``reg_rdata[0]`` and ``reg_rdata[1]``
(the ID value), 9 new registers (the 8 clip flags and ``out_clip_q``) and
the output ``tgt_tdata[6]``. Their fan-in cones were copied from the patched
netlist until they met nets that the layout already had.

2 Cells
=======

The cells that the trial changed, fill cells aside, are given in the
following table.

==========  ======  ======  ========  =====  ======
Change      Flops   Logic   Buffers   Ties   Total
==========  ======  ======  ========  =====  ======
Added       9       185     25        0      219
Moved       3       1       2         0      6
Resized     0       2       0         0      2
Removed     0       78      12        1      91
==========  ======  ======  ========  =====  ======

That is 225 cells added or moved, against the limit of 250. The 25 buffers
came from repair of slew, load and fanout: one write-enable gate drives all
32 zeroing gates. The 6 moved base cells were shifted by one site when the
repair sized up a neighbour, and the 2 resized ones were base cells sized up
by it. ``tgt_tdata[6]`` kept its port buffer, which now takes ``out_clip_q``,
and its tie cell was removed.

3 Placement, clock leaves and chains
====================================

The clip flags landed at x 641 to 739 um and y 779 to 828 um in the ingress
region, ``out_clip_q`` at (4.3, 113.4) um in the formatter's region, 180 new
cells in the ingress region, 16 in the formatter's, 19 in the register
file's and 4 repair buffers outside any region. Each new flop joined the
nearest leaf with room. All eight leaves that the flags joined had 5 sinks and
now have 6, and their drivers stood 52 to 191 um away (x 607 to 609 um,
about 100 um west of the flags), with a clock slew of 0.077 to 0.098 ns at
the new flops. Every formatter leaf had 6 sinks, so the nearest leaf with
room for ``out_clip_q`` was 190 um away. Chain 0 took ``out_clip_q`` (640
flops), chain 5 one flag (640) and chain 4 seven flags (646). The scan shift
simulation passed on all eight chains.

4 Timing and checks
===================

With the flow's extraction, setup was +0.421 ns at the slow corner (+0.422
before), hold +0.245 ns slow and +0.078 ns fast (+0.246 and +0.077 before).
No repair round was needed. The router left only the 35 markers of the notch
pins that the flow accepts, the end checks passed, and the ECO netlist was
proved equal to the patched RTL's synthesized netlist. The sign-off command
was not run on the trial.

5 What the base now provides
============================

The trial's findings went into the base of run r13:

- The leaves of the ingress and the formatter are split to at most 4 sinks,
  so that every new flop finds a leaf with room within the region, and all
  such leaves stay at 6 or fewer after the change.
- The late-change report counts the room up to 6 sinks a leaf.
- The ECO keeps every base cell out of its repair (locked and not to be
  touched), so that a base net that the patch loads too much gets a buffer
  and no base cell is moved or resized.

The flags all sit in chain 4's part of the ingress region, so chain 4 grew
by 7 flops while the others grew by 0 or 1. The ECO of run r15 therefore
puts each new flop into the shortest chains only, which keeps them within
one flop of each other at the cost of longer scan wires. One finding was
left as it is. The ECO copies the synthesized logic, about three cells per write
data bit; a hand-written patch (the old data ANDed with the inverted clip
signal) would be smaller, but would not be the netlist that the patched RTL
synthesizes to.
