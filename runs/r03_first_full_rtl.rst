.. ============================================================================
.. r03_first_full_rtl.rst - first placement of the full RTL
.. ============================================================================

====================================
r03: First placement of the full RTL
====================================

The full RTL at four lanes was placed as soon as it could be synthesized.
Its files were taken from the work tree, since the design description did
not yet list the fitter's sub-modules. Setup missed the placement target of
-0.375 ns by a wide margin.

.. code-block:: text

   placement: WNS -2.472 ns (limit -0.375, missed), TNS -147.0 ns, hold -0.574 ns, 46989 cells

Worst paths by unit
===================

The failing endpoints were counted by unit on the next placement, of a
slightly newer RTL, at the slow corner with 5% OCV.

==============  =========  ========  ==============================================
Unit            Worst ns   Failing   Path
==============  =========  ========  ==============================================
u_fit           -2.10      29        u_zoom.seed_f2 to u_fit.middle_q, 38 levels
u_zoom          -0.43      11        recovery of u_zoom.seed_f2 from the core reset
u_lane[*]       +0.49      0         partial product registers
==============  =========  ========  ==============================================

The fitter path is logic depth, not wire: 38 cells between registers in
one unit. The recovery path is the core reset net, which repair buffered
with a chain of weak buffers at 0.9 ns slew; the clock tree stage has to
give the reset its own buffer tree.

Outcome
=======

The long paths are for the RTL to fix, so the flow settings were left as
they were. On the RTL of r05, whose fitter and lanes are shorter, the same
flow gives a WNS of -0.068 ns.
