.. ============================================================================
.. r11_signoff_pass.rst - whole sign-off run that passed, and RTL freeze
.. ============================================================================

===============================================
r11: Whole sign-off run that passed; RTL freeze
===============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the routed layout and its
views from the flow of commit 1459d01 (with the repair of slew after hold
repair that the run r11a below called for) and ran the sign-off command in
full, in modes ``func`` and ``shift`` at the slow, typical and fast corners,
and then the project's own checks. It ended with SIGNOFF PASS and exit 0 in
16 min 48 s on eight cores. The console lines are kept in
``runs/r11_signoff_excerpt.txt`` and the clock reports of each corner in
``runs/clock/``. The figures were recorded in ``runs/signoff.csv``.

1 Before: run r11a
==================

The run before it (r11a), with port buffers, the clock slew repair and a
routed hold margin of 0.08 ns, passed 28 checks and failed one:

::

    FAIL  electrical   17 of 19 items passed, 105 s
            fail slew/func/slow_1p08V_125C: 18 pins over; worst tgt_tdata[16]
            0.8887 ns (at most 0.75), tgt_tdata[18] 0.8413 ns (at most 0.75)

The routed hold repair had put sg13g2_buf_1 cells on 18 target outputs,
250 um from their pins. The routed repair stage now repairs slew and load
again after the hold repair; the ports' slew fell to 0.43 to 0.44 ns and
hold kept 0.077 ns at the flow's fast corner.

2 Results
=========

The sign-off results of run r11 are given in the following table.

==============================  ================================================
Check or figure                 Result
==============================  ================================================
Verdict                         SIGNOFF PASS: 29 passed; N/A frozen, rebuilt,
                                levels, faults, record
Setup slack, func               +0.306 ns slow, +2.089 typical, +2.601 fast
Hold slack, func and shift      +0.221 ns slow, +0.116 typical, +0.050 fast
Setup slack, shift              +6.463 ns slow
Clock pin slew, typical         133.5 ps (limit 150)
Port registers' clock skew      0.225 ns (limit 0.5 ns of the mean)
DRC, LVS                        0 markers; 10 of 10 items
Router markers, antennas        0, 0
Power on the workload           39.38 mW (clock 11.13 mW, SRAMs 0.65 mW)
Static IR drop by rail          VDD 0.54% (6.44 mV), VSS 0.43% (5.21 mV);
                                limit 3%, design value 1.5%
Cells, area                     41,227 placed, 649,201 um2; 33,560 logic
Wire                            2.69 m, 317,314 vias, Metal1 to Metal5
Bench, coverage, mutants        14 of 14; 99.4% lines, 99.1% branches;
                                27 of 30 and 20 of 20
Equivalence, RTL match          proved; 322 of 15,436 points rest on 20,000
                                random cycles (the fitter's multiplier)
==============================  ================================================

The project's own checks in the same run all passed: the scan shift
simulation on the routed netlist (eight chains, 7 x 639 and 248 flops, 0
mismatches, with 0 in the reset synchronizers), the four-state reset
simulation on the RTL and the routed netlist (2,727 reset register bits
known, no unknown control output), the clock report at each corner and the
target check (utilization 51.0% of the free area, no channel overflow, drop
0.54% on VDD and 0.43% on VSS against 1.5%, SRAM lead 1.127 to 1.173 ns, SRAM pin slew at most
0.121 ns, leaves of at most 6 loads).

The target check reads each rail's drop from the sign-off report's items;
in the run itself it printed the worst rail's figure only, and was then
changed to read the items. The rtl
check's proof is incomplete on 322 points of the fitter's multiplier, which
rest on random cycles; the equivalence checker proves the placed netlist equal to the RTL
in CI. Density rules were not asked of the DRC deck, and no metal fill is
added.

3 RTL freeze
============

The RTL is frozen at this run. No RTL change was called for by the reports
of runs r10, r11a or r11: every miss was closed in the flow. The outline
(L, S = 1,518.72 um, die 2.3065 mm2, core 2.2790 mm2) and the 200 signal
pins were written to ``flow/frozen_outline.txt`` by ``make
freeze-outline``, and CI checks every placed layout against it. The
utilization at freeze is 51.0% of the free area, against the target of 53%.
