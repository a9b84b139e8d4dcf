.. ============================================================================
.. r26_gated_signoff.rst - sign-off of the gated RTL, all four levels
.. ============================================================================

=======================================================
r26: Sign-off of the gated RTL, all four levels
=======================================================

``make GRADE=133 signoff-grade SIGNOFF_FLAGS=--record`` and ``make
GRADE=150 signoff-grade SIGNOFF_FLAGS=--record`` ran side by side on commit
4cf8dea, each in a clean checkout of its own, with sign-off command 1.6d and
seven sign-off cores each, and took 47 minutes. Each rebuilt its grade from
the RTL, made the clip-marking revision in metal on the grade's spares, and
gave SIGNOFF PASS for all four levels: ``maglic_prf`` and
``maglic_prf_150`` with 28 checks passed, ``maglic_prf_eco`` and
``maglic_prf_150_eco`` with 29, and every own check passing (supply feed
points, scan shift through all eight chains, four-state reset, clock
report, targets, late change report, grid and layers against the base,
proof of the changed netlist). The lock check is not applicable in a clone
and passes in the working repository. The figures of all four levels were
written to ``runs/signoff.csv``; the console lines are in
``runs/r26_signoff_excerpt.txt``. The routed DEF of each level, rebuilt in
the working repository from the same commit, is equal byte for byte to the
run's.

Release 1.2's figures are those of runs r17, r18 and r23. Its commit
39e86db was built again in a clean checkout for this record: the sign-off
power check gave 39.406 and 42.492 mW again, and its per-instance tables
give release 1.2's columns below.

1 Runs that decided something
=============================

- The first sign-off of the gated 133 MHz base (commit 2929826, in a clean
  checkout) failed two checks and was stopped. ``electrical`` found
  ``rst_reg_n`` without its port buffer: the repair-built reset mode
  buffered a reset net only for its loads, and the register port's reset
  (synchronizer and test bypass) has three. ``slack`` read -0.022 ns at the
  slow corner on the fitter's ``select_b_q`` to ``value_q`` path, a long wire
  behind a weak driver, where the flow's own extraction read +0.318 ns.
  Both reset ports now get their buffer in both reset tree modes, and the
  133 MHz grade's routed repair keeps a setup margin of 0.4 ns
  (``ECO_SETUP_MARGIN``). With both, the sign-off slack and electrical
  checks passed on the rebuilt base (+0.150 ns, +0.038 ns hold), and the
  150 MHz grade's layout came out unchanged byte for byte.
- The first sign-off of the gated 150 MHz base (commit 2929826) gave SIGNOFF
  PASS; its change level did not finish, since the machine was shut down.
  This run repeated it on the same layout.
- The flow's layout report read 89 tracks over on a full global route of the
  routed 133 MHz base. The router had found nothing crowded (``GRT-1279``)
  and wrote the markers of the routed repair's incremental route into the
  report instead. The report now clears those markers first, and both
  bases read 0. Release 1.2's commit, built again with that one change,
  reads 0 in both grades too, where its records gave 1 (133 MHz) and 19
  (150 MHz): those figures, and the note on 19 tracks at the mouth of the
  channel between banks 2 and 3, came from the incremental route's markers,
  whose own summary at 150 MHz was "18 gcell edges exceed the adjusted
  capacity by 19 tracks; all have free tracks".
- The floorplan check projected the placed 133 MHz base to 51.9%, outside
  the window, with release 1.2's growth after placement (1.048). The gated
  bases grow by 1.058 (602,384 to 637,052 um2 of logic, the routed repair's
  setup margin included) and 1.030 (624,901 to 643,413 um2), and the check
  now uses these; it projects 52.4% and 52.9%, the routed figures.

2 Before and after
==================

The figures of both grades against release 1.2 are given in the following
table (sign-off command unless noted; "own" marks the project's reports).

=====================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                                 133 MHz, 1.2    133 MHz base    133 MHz clip    150 MHz, 1.2    150 MHz base    150 MHz clip
=====================================  ==============  ==============  ==============  ==============  ==============  ==============
Power on the workload                  39.41 mW        33.98 mW        34.05 mW        42.49 mW        35.43 mW        35.49 mW
Goal                                   -               34.7 mW         34.7 mW         -               37.4 mW         37.4 mW
Flops / clock / logic / SRAMs, mW      19.12 / 11.11   15.43 / 9.52 /  15.46 / 9.54 /  21.42 / 10.77   17.25 / 7.83 /  17.27 / 7.84 /
                                       / 8.53 / 0.65   8.49 / 0.52     8.52 / 0.52     / 9.58 / 0.73   9.76 / 0.59     9.79 / 0.59
Clock leaf buffers (own)               1,146,          1,203,          -               763,            773,            -
                                       7.72 mW         6.66 mW                         6.84 mW         5.29 mW
Clock cells, both clocks (own)         1,449           1,538           1,538           1,053           1,062           1,062
Clock gates                            60              97              97              60              97              97
``clk_core`` spread, slow (own)        0.73 ns         1.09 ns         1.09 ns         0.77 ns         1.23 ns         1.23 ns
SRAM clock lead, slow (own)            1.034 to        1.097 to        1.097 to        0.847 to        0.935 to        0.936 to
                                       1.080 ns        1.134 ns        1.134 ns        0.889 ns        1.000 ns        1.001 ns
Clock leaf sinks, at most              6               6               6               8               8               8
Setup, func, slow / typ / fast         +0.439 /        +0.150 /        +0.136 /        +0.228 /        +0.023 /        +0.023 /
                                       +1.996 /        +2.006 /        +1.971 /        +1.211 /        +1.372 /        +1.353 /
                                       +2.562 ns       +2.551 ns       +2.529 ns       +1.738 ns       +1.850 ns       +1.832 ns
Setup, shift, slow                     +6.412 ns       +6.563 ns       +6.562 ns       +5.614 ns       +5.823 ns       +5.823 ns
Hold, slow / typ / fast                +0.236 /        +0.132 /        +0.132 /        +0.208 /        +0.138 /        +0.148 /
                                       +0.148 /        +0.081 /        +0.081 /        +0.111 /        +0.075 /        +0.081 /
                                       +0.071 ns       +0.038 ns       +0.038 ns       +0.043 ns       +0.029 ns       +0.036 ns
Recovery, slow                         +2.62 ns        +3.06 ns        +3.06 ns        +2.45 ns        +2.50 ns        +2.48 ns
Reset depth, ``rst_core_n`` (own)      9 buffers       8 buffers       8 buffers       4 buffers       4 buffers       4 buffers
Cell area                              652,981 um2     642,504 um2     642,504 um2     649,076 um2     648,650 um2     648,650 um2
Utilization of the free area (own)     53.2%           52.4%           52.4%           52.9%           52.9%           52.9%
Static IR drop, VDD / VSS              0.43% / 0.40%   0.53% / 0.44%   0.53% / 0.44%   0.36% / 0.72%   0.31% / 0.39%   0.31% / 0.39%
Spares put to use (own)                -               -               199 of 401      -               -               149 of 359
Nets rerouted by the change            -               -               423             -               -               381
Overflow, flow's global route (own)    0               0               -               0               0               -
Overflow, full route of the routed     0 (1 as         0               0               0 (19 as        0               0
layout (own)                           recorded)                                       recorded)
Throughput                             39,811          39,811          39,811          44,778          44,778          44,778
                                       peaks/s         peaks/s         peaks/s         peaks/s         peaks/s         peaks/s
Mutants, design / control              27 of 30,       26 of 30,       26 of 30,       27 of 30,       26 of 30,       26 of 30,
                                       20 of 20        20 of 20        20 of 20        20 of 20        20 of 20        20 of 20
DRC, LVS, antennas                     0, pass, pass   0, pass, pass   0, pass, pass   0, pass, pass   0, pass, pass   0, pass, pass
=====================================  ==============  ==============  ==============  ==============  ==============  ==============

The clock cells are those of both clocks, from the clock report; the gated
bases' count includes the 37 new gates' branches. Reset depth counts the
buffers from the synchronizer's output to the farthest clear pin in the
routed netlist (the 150 MHz grade's planned tree; the 133 MHz grade's
repair-built one). The spread grew because the banks' new address and
write data branches arrive behind their gates at 2.2 to 2.5 ns, after the
free tree's 1.4 to 1.9 ns; those registers feed only the SRAM, whose clock
pin arrives at 0.56 to 0.61 ns, so they launch late against a capture one
period on; the late change report still finds +6.254 ns (133 MHz) and
+5.329 ns (150 MHz) at the macro's write data pins. The hold at the
fast corner fell from +0.071 to +0.038 ns (133 MHz) and from +0.043 to
+0.029 ns (150 MHz), on a bank's ``din_q`` to ``rd_data_q`` scan path and on
``wr_addr`` to a bank's ``addr_q``: both meet the limit, with less room than
release 1.2.

3 Power by unit
===============

Power by unit, from ``scripts/power_units.py`` on the sign-off power
check's per-instance table and the routed netlist, in mW:

================  ========  ========  ========  ========  ========  ========
Unit              133, 1.2  133 base  Change    150, 1.2  150 base  Change
================  ========  ========  ========  ========  ========  ========
``u_lane`` (4)    19.69     19.99     +0.30     21.31     20.78     -0.53
``u_bank`` (8)    5.24      2.27      -2.97     6.07      2.38      -3.69
``u_fit``         3.64      3.63      -0.01     3.74      3.88      +0.14
``u_ingress``     2.12      0.69      -1.43     2.25      0.74      -1.51
``u_zoom``        1.47      1.19      -0.28     1.58      0.73      -0.85
``u_format``      1.27      1.27      0.00      1.33      1.31      -0.02
``u_regs``        1.04      0.52      -0.52     1.06      0.51      -0.55
``u_array_ctrl``  1.01      1.06      +0.05     1.01      1.04      +0.03
``u_select``      0.48      0.48      0.00      0.53      0.62      +0.09
Shared tree       1.98      1.58      -0.40     2.00      1.76      -0.24
Top and repair    1.45      1.28      -0.17     1.60      1.70      +0.10
Total             39.41     33.98     -5.43     42.49     35.43     -7.06
================  ========  ========  ========  ========  ========  ========

The saving is 13.8% at 133 MHz and 16.6% at 150 MHz, against the 12% of
the goals; the plan expected about 15% with the banks gated (design review,
U1). The banks save the most: their address and write data registers
loaded every cycle on free leaves and now take an edge only on an access.
The formatter and the array controller, whose large groups kept their load
enables for the area (specification, section 11.4), stay as they were. The
133 MHz zoom's flops fell from 1.12 to 0.47 mW, while its clock cells rose
from 0.35 to 0.72 mW: in its own region the zoom's branch now holds buffers
that serve it alone, which the script counts to the unit rather than to the
shared tree. The lanes and the fitter, already gated, move with placement
and repair (within 0.6 mW).

4 Clock gates and the late change
=================================

The project's path report (``make path-report``, on the same layouts)
gives every gate's enable slack. The 133 MHz base's worst is +2.314 ns at
the slow corner (a fitter word gate, from ``u_fit.u_convert.held_valid``),
and the bank gates' worst is +2.857 ns; the 150 MHz base's worst is
+1.399 ns (a fitter word gate), the bank gates' +3.361 ns. Hold at the fast
corner is +0.290 ns (133 MHz) and +0.293 ns (150 MHz) at the worst gate.
All 97 gates show an enable path in both grades.

The clip patch, written against the gated RTL, copies 118 cells at 133 MHz
and 113 at 150 MHz onto 199 and 149 spares (at most 250), with no base cell
added, moved, resized or removed, the grid equal to the base's shape for
shape, and Metal1 to Metal5 and their vias alone differing. Its proof
against the patched RTL's reference netlist passes, and the changed
revision's full route reads no more overflow than its base's (0 against 0).
The late change report's room is +6.254 ns (133 MHz) and +5.329 ns
(150 MHz) at the write data pins.

5 Mutants
=========

The mutation check passes its bar in all four levels with 26 of 30 design
mutants and 20 of 20 control mutants killed. Release 1.2 killed 27 of 30.
The survivors are given in the following list.

- 12: the test enable of the register file's peak counter gate held at 1.
  The gate is then always open, and the counter loads its own value plus a
  difference that is zero outside a settled count change, so no port sees
  it; only the counter's clock power changes. It stays a recorded survivor
  (design review, U5), and neither the design nor the draw was changed.
- 14, 20 and 26: the three survivors of release 1.2, whose reasons are in
  run r12.

The draw held no mutant on a bank gate's enable, so the case of design
review U5 did not arise in this run; survivor 12 is of the same kind, a
mutant that changes only a clock's activity.

6 Workload
==========

The power check's workload is the locked testbench's workload run, which
takes the first 14 cases of four iterations in file order. The test cases,
the testbench and the model are those of release 1.2 (no file under
``tests/cases/``, ``tb/`` or ``model/`` differs from commit 39e86db), and
the workload window is the same in all four levels and in release 1.2:
103,856 to 355,046 ns at 7.5 ns and 92,448 to 315,773 ns at 6.667 ns
(``bench_workload_from_ns`` and ``bench_workload_to_ns`` in
``runs/signoff.csv``).

7 Not checked here
==================

The release bars (``--release``) are applied by run r27. Fill and metal
density are the chip's (*Maglic-PRF Integration Notes*, section 8). The
flow's extraction reads setup up to 0.34 ns better than sign-off's on long
wires behind weak drivers; the 133 MHz grade's routed repair keeps a
0.4 ns margin for it, and the 150 MHz grade met sign-off without one, at
+0.023 ns.
