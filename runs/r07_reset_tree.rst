.. ============================================================================
.. r07_reset_tree.rst - recovery misses on the core reset
.. ============================================================================

=======================================
r07: Recovery misses on the core reset
=======================================

With the units kept in synthesis, placement missed its target only on
recovery checks: the core reset reached the zoom controller 9.4 ns after
the clock edge.

.. code-block:: text

   u_rst_core_sync.sync_q  ->  25 buffers, 17 of them sg13g2_buf_1 at 0.9 ns slew
   ->  u_zoom.seed_f2[6] RESET_B         slack -2.62 ns (recovery)

Cause
=====

The core reset drives some five thousand clear pins. Timing-driven
placement and timing repair treated it as a late data net and strung
chains of the smallest buffers along it, each driving up to eight loads
over long wires.

Fix
===

After the first repair the placement stage takes every buffer out of the
reset nets, buffers them again for fanout, slew and load with 30% and 20%
kept in hand on the slew and load limits, and keeps timing repair off the
new trees. Both runs below used the same netlist and grid, from a snapshot
of the RTL taken before r08.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
WNS (slow corner, 5% OCV)       -2.622 ns     -0.356 ns
TNS                             -82.2 ns      -3.1 ns
Failing endpoints in u_zoom     97            14
Worst path                      reset         u_zoom.mag_q
==============================  ============  ============

The clock tree stage still has to balance these trees with the clocks.
