.. ============================================================================
.. r31_corner_signoff.rst - release 1.4 signed off on the corner model
.. ============================================================================

=====================================================================
r31: Release 1.4 signed off on the corner model
=====================================================================

``make signoff-grade SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` ran for each
grade in its own clean checkout of commit 955a7e1, side by side, with
sign-off command 1.6d, in 46 minutes. Each rebuilt its grade from the RTL
with every corner on the sign-off's model (specification, section 12),
closed the base, made the clip-marking revision again in metal on the new
base, wrote the hand-off views of both levels, and gave SIGNOFF PASS for
all four levels, ``maglic_prf`` and ``maglic_prf_150`` with 28 checks
passed and both clip-marking levels with 29. Every own check passed:
supply feed points, scan shift through all eight chains, four-state reset
in RTL and netlist, clock reports at three corners, targets, late change
report, path reports, grid and layers of each change against its base,
the proof of each changed netlist, and the new correlation of the flow
against the sign-off command. The routed DEFs are those of run r30 byte
for byte. The console lines are in ``runs/r31_signoff_excerpt.txt``, and
the figures were written to ``runs/signoff.csv``.

1 Correlation after the change
==============================

The flow's timing (the layout tool on the project's corner SPEF) against
the sign-off command's slack check on the same DEF is given in the
following table, in ns (``make correlation``). A difference is the flow's
slack less the sign-off's.

=============  ==========  ========  ========  ========  ==========  ========
Level          Check       Flow      Sign-off  Diff.     Mean, 100   Largest
=============  ==========  ========  ========  ========  ==========  ========
133 base       setup slow  +0.4170   +0.4187   -0.0017   -0.0006     -0.0154
133 base       hold slow   +0.1355   +0.1359   -0.0004   -0.0001     -0.0024
133 base       hold fast   +0.0502   +0.0503   -0.0001   +0.0000     +0.0007
133 clip       setup slow  +0.4170   +0.4187   -0.0017   -0.0006     -0.0150
133 clip       hold slow   +0.1355   +0.1359   -0.0004   -0.0001     -0.0024
133 clip       hold fast   +0.0502   +0.0503   -0.0001   +0.0000     -0.0018
150 base       setup slow  +0.2100   +0.2116   -0.0016   -0.0003     -0.0016
150 base       hold slow   +0.0870   +0.0869   +0.0001   -0.0001     -0.0078
150 base       hold fast   +0.0535   +0.0534   +0.0001   -0.0001     -0.0021
150 clip       setup slow  +0.1861   +0.1844   +0.0017   +0.0004     +0.0018
150 clip       hold slow   +0.0870   +0.0869   +0.0001   -0.0001     -0.0078
150 clip       hold fast   +0.0535   +0.0534   +0.0001   -0.0000     -0.0007
=============  ==========  ========  ========  ========  ==========  ========

Every worst figure agrees within 2 ps, against up to 232 ps before the
change (run r28), and the project's SPEF of each corner equals the
sign-off's in its unit line and in every net's total on all four levels.
What remains is the two timers' own arithmetic on the same parasitics:
the layout tool and the sign-off command's OpenSTA reduce the RC networks
and interpolate the tables each their own way, which moves single
endpoints by up to 15 ps (the fitter's multiplier bits, where the flow is
the more pessimistic) and the worst figures by at most 1.7 ps.

2 Before and after
==================

The figures of both grades against release 1.3 (run r26) are given in the
following table (sign-off command unless noted; "own" marks the project's
reports).

==================================  ============  ============  ============  ============  ============  ============  ============  ============
Figure                              133 base,     133 base,     133 clip,     133 clip,     150 base,     150 base,     150 clip,     150 clip,
                                    1.3           1.4           1.3           1.4           1.3           1.4           1.3           1.4
==================================  ============  ============  ============  ============  ============  ============  ============  ============
Setup, func, slow                   +0.150        +0.419        +0.136        +0.419        +0.023        +0.212        +0.023        +0.184
Setup, func, typ / fast             +2.006 /      +2.297 /      +1.971 /      +2.273 /      +1.372 /      +1.199 /      +1.353 /      +1.148 /
                                    +2.551        +2.729        +2.529        +2.715        +1.850        +1.736        +1.832        +1.713
Setup, shift, slow                  +6.563        +6.632        +6.562        +6.633        +5.823        +5.775        +5.823        +5.793
Hold, slow / typ / fast             +0.132 /      +0.136 /      +0.132 /      +0.136 /      +0.138 /      +0.087 /      +0.148 /      +0.087 /
                                    +0.081 /      +0.099 /      +0.081 /      +0.099 /      +0.075 /      +0.070 /      +0.081 /      +0.070 /
                                    +0.038        +0.050        +0.038        +0.050        +0.029        +0.053        +0.036        +0.053
Recovery, slow                      +3.06         +3.23         +3.06         +3.23         +2.50         +2.05         +2.48         +2.05
Flow's setup, slow (own)            +0.358        +0.417        +0.368        +0.417        +0.135        +0.210        +0.135        +0.186
Flow's hold, fast (own)             +0.036        +0.050        +0.036        +0.050        +0.019        +0.054        +0.023        +0.054
Routed repair margins,              0.4 / 0.08    0.21 / 0.05   -             -             0 / 0.08      0.21 / 0.05   -             -
setup / hold (own)
Cell area, um2                      642,504       644,112       642,504       644,112       648,650       656,747       648,650       656,747
Utilization (own)                   52.4%         52.5%         52.4%         52.5%         52.9%         53.5%         52.9%         53.5%
Clock cells, both clocks (own)      1,538         1,517         1,538         1,517         1,062         1,062         1,062         1,062
``clk_core`` spread, slow (own)     1.09          1.11          1.09          1.11          1.23          1.21          1.23          1.21
SRAM clock lead, slow (own)         1.097 to      1.087 to      1.097 to      1.089 to      0.935 to      1.048 to      0.936 to      1.049 to
                                    1.134         1.137         1.134         1.139         1.000         1.093         1.001         1.094
Register clock slew, typ            -             132 ps        -             132 ps        -             104 ps        -             104 ps
Reset depth, ``rst_core_n``         8 buffers     10 buffers    8             10            4             4             4             4
Clock power, mW                     9.52          9.42          9.54          9.43          7.83          7.81          7.84          7.82
Power on the workload, mW           33.98         33.89         34.05         33.96         35.43         35.50         35.49         35.56
Goal, mW                            34.7          34.7          34.7          34.7          37.4          37.4          37.4          37.4
Static IR drop, VDD / VSS           0.53% /       0.54% /       0.53% /       0.54% /       0.31% /       0.43% /       0.31% /       0.43% /
                                    0.44%         0.51%         0.44%         0.51%         0.39%         0.57%         0.39%         0.57%
Spares put to use (own)             -             -             199 of 401    200 of 401    -             -             149 of 359    150 of 359
Nets rerouted by the change         -             -             423           411           -             -             381           361
Overflow, full route (own)          0             0             0             0             0             0             0             0
Throughput, peaks/s                 39,811        39,811        39,811        39,811        44,778        44,778        44,778        44,778
Mutants, design / control           26 / 30,      26 / 30,      26 / 30,      26 / 30,      26 / 30,      26 / 30,      26 / 30,      26 / 30,
                                    20 / 20       20 / 20       20 / 20       20 / 20       20 / 20       20 / 20       20 / 20       20 / 20
DRC, LVS, antennas                  0, pass,      0, pass,      0, pass,      0, pass,      0, pass,      0, pass,      0, pass,      0, pass,
                                    pass          pass          pass          pass          pass          pass          pass          pass
==================================  ============  ============  ============  ============  ============  ============  ============  ============

The flow's figures of release 1.3 are those of run r28 (its own extraction
on the same DEFs). The 133 MHz grade keeps more setup than its margin asks:
its first pass already read +0.434 ns, because placement, the tree and
global route now repair against the slow corner's larger capacitance. The
150 MHz grade's setup margin of 0.21 ns, which its clip-marking revision
needs (run r29), took 8,097 um2 (0.66 points) and leaves +0.184 ns on the
revision. Hold at fast rises to +0.050 and +0.053 ns with the derived hold
margin of 0.05 ns, and the 150 MHz grade's hold at slow falls from +0.138
to +0.087 ns, since the 0.08 ns margin no longer lifts it. Power stays under
both goals: 33.89 and 33.96 mW against 34.7, 35.50 and 35.56 mW against
37.4, with clock power 0.1 mW lower in the 133 MHz grade for the slew aims
derived again.

3 What was not done or not checked
==================================

- ``shift`` is not correlated, since the flow does not time it (its setup
  room is over 5.6 ns).
- The 150 MHz grade's routed repair ran all four passes and ended with two
  register clock pins over the 0.17 ns aim at slow; the sign-off command's
  clock slew limit at typical (150 ps) passes with 104 ps.
- The lock check was not applicable in a clone and passes in the working
  repository.
