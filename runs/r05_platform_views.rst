.. ============================================================================
.. r05_platform_views.rst - placed DEF refused by the early sign-off check
.. ============================================================================

==========================================
r05: Placed DEF refused by the early check
==========================================

The early sign-off check could not read the placed DEF. It reads the
layout with the flow platform's copy of the kit's technology LEF, whose via
rules have other names than the kit's own, so the grid's TopVia1 arrays
(rule viaTop1Array) were unknown to it. The same copy also differs in the
TopMetal1 pitch.

Fix
===

Every stage now reads the platform's technology and cell LEF and its cell
Liberty, the views that sign-off reads. The SRAM views stay the kit's.
The early check then passed on the placed DEF.

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL maglic_prf (not signed off)

Result
======

The run used the RTL of the work tree at the time (four lanes). Its figures
are given in the following table.

===============================  ===============================
Figure                           Value
===============================  ===============================
Side S                           1,572.48 um
Channel width                    68.04 um (134 nets, 10,349 um2)
Utilization of the free area     48.4% placed (target 53%)
Cells placed                     42,750, 676,303 um2
WNS, TNS at placement            -0.068 ns, -0.7 ns
Hold at placement                -0.578 ns (no clock tree yet)
Overflow at global route         10 on 8 edges, 0 in channels
WNS, TNS at global route         -0.766 ns, -11.5 ns
Scan chains                      7 x 700 or 701 on clk_core, 248 on clk_reg
===============================  ===============================

The fitter's region could not be made, since its cells need 441,600 um2 at
53% and the outer end of the southeast strip has 156,000 um2. It was placed
freely. Hold is left to the clock tree stage.
