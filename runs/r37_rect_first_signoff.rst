.. ============================================================================
.. r37_rect_first_signoff.rst - first sign-off of the derivative's trial
.. ============================================================================

=====================================================================
r37: First sign-off of the derivative on its trial layout
=====================================================================

Both derivative levels were built and signed off from a clean checkout of
commit 99c8f46, the flow of the frozen trial, with ``make GRADE=rect
signoff-grade`` (eight sign-off cores). The checkout rebuilt the base from
the RTL through the frozen outline, and its routed DEF equals the trial's of
run r35 byte for byte (SHA-256 4ee5b2b5...7ec3). The clip-marking revision
was then made once on that base by the released script and patch, in metal
and vias alone. The lock check had nothing to compare in the clone; it
passes for both levels in the working repository.

1 Base revision
===============

Every check of the sign-off command passed but the record check, which
finds no recorded figures for the level: they are recorded once the
derivative is closed.

::

   PASS  slack        36 of 36 items passed, 159 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1165 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for maglic_prf_rect: run once with --record, and commit it
   SIGNOFF FAIL maglic_prf_rect (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks passed (scan shift through the eight chains, the
reset simulation, the clock report at three corners, the targets, the path
report and the correlation with the sign-off's slack within 1 ps), except
the late-change report:

::

   density        50.8%, 56.1% with spares     < 45%          FAIL

The ingress strip holds the ingress's region area exactly, and the
tree's and repair's cells now join its region.

2 Clip-marking revision
=======================

The change used 210 spares (162 logic cells, 9 registers, 13 buffers, 25
repeaters and one twin), 427 nets were rerouted, no cell was added or
moved, and global route read no overflow. Five nets crossed the die from
the ingress to the formatter through the five stations along the band,
each taking one x4 repeater at every station. The sign-off command failed
two checks:

::

   FAIL  slack        35 of 36 items passed, 166 s
           fail setup/func/slow_1p08V_125C: -2.2709 ns (at least 0), u_ingress.in_data_q[16]$_DFF_PN0_/Q to spare_ingress_flags_22/D; 38 of 9908 endpoints miss, by 27.43 ns in all
   FAIL  electrical   17 of 19 items passed, 164 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_ingress_data_3/B 3.42 ns (at most 2.507), spare_ingress_flags_59/Y 3.417 ns (at most 2.507)
   PASS  frozen       5 of 5 items passed, 185 s

The missing paths run from the snapshot register through the clip detector
and the flag logic to the new flag flops, all inside the ingress. Their x1
spares take 1.0 to 1.98 ns a stage:

::

   0.48    2.28 v u_ingress.in_data_q[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.98    4.26 ^ spare_ingress_data_23/Y (sg13g2_nor4_1)
   1.33    5.59 v spare_ingress_flags_67/Y (sg13g2_nand3_1)
   1.81    7.40 ^ spare_ingress_flags_9/Y (sg13g2_o21ai_1)
   ...
          -2.27   slack (VIOLATED)

The ingress's region is the east strip, 58.84 um wide and 892 um tall, and
the pools spread their spares over the bounding box of their anchors, the
write data and flag registers, which fill the strip's height. On the L the
same pools cover a corner of about 265 um, where the change cost 0.20 ns.
The pools' shape, not the stations, sets the change's cost here; the
stations' nets are not among the misses.

Hold at fast is +0.022 ns, 28 ps under the base's, on the write data
register that the change zeroes. The project's own checks of the revision
passed: its supply grid equals the base's (18,047 shapes), only Metal1 to
Metal5 and their vias differ from the base's GDS, the changed netlist is
proved equal to the patched RTL's reference, the scan shift and reset
simulations pass, the SRAM lead is 1.010 to 1.021 ns, the target check
passes its 11 targets (210 spares against 250), and the flow's slack
agrees with the sign-off's within 30 ps.

3 Pending
=========

``signoff/pending`` lists the record checks of both levels, the clip
revision's setup and slew, and the late-change report's density, each with
its figure. They are the closure's work, together with the items of runs
r35 and r36.
