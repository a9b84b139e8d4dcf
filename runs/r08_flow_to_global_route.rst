.. ============================================================================
.. r08_flow_to_global_route.rst - flow result on the committed RTL
.. ============================================================================

=====================================
r08: Flow result on the committed RTL
=====================================

This run took the committed RTL (commit 7946192, four lanes, the file list
of the design description) through every stage to global route, the
equivalence proofs and the floorplan check, with the settings now in the
flow. It met the placement target, and ``make ci-flow`` passed.

=================================  =====================================
Figure                             Value
=================================  =====================================
Logic cells (four lanes)           33,560, of which the fitter 8,269
Side S, free area                  1,518.72 um, 1.272 mm2
Channel width                      64.26 um
Utilization of the free area       48.1% placed, 53.0% projected
WNS, TNS at placement              -0.006 ns, -0.006 ns (target -0.375 ns)
Hold at placement                  -0.562 ns, before the clock tree
Overflow at global route           0, and 0 in the channels
WNS, TNS at global route           +0.055 ns, 0 ns
Scan chains                        7 x 639 on clk_core, 248 on clk_reg
Equivalence                        proved, RTL to placed netlist
Early sign-off check               PARTIAL, lock, sdc, constrained and
                                   exceptions passed
make ci-flow                       1 min 46 s
=================================  =====================================

The only failing endpoint at placement is one of the zoom controller's
magnitude registers (u_zoom.mag_q[17], -0.006 ns). The fitter has 0.08 ns
in hand and the other units at least 0.77 ns. The fitter's region could
not be made, because its cells need about 313,000 um2 at 53% and the outer
end of the southeast strip has 120,000 um2, so it was placed freely.

Not checked here: hold (before the clock tree), routing, drop and sign-off
timing.
