.. ============================================================================
.. r23_grade_signoff.rst - sign-off of the 150 MHz grade, both revisions
.. ============================================================================

===========================================================
r23: Sign-off of the 150 MHz grade, both revisions
===========================================================

``make GRADE=150 signoff-grade SIGNOFF_FLAGS=--record`` on commit 3254c50,
with sign-off command 1.6d, twelve sign-off cores and six flow threads,
rebuilt the grade from the RTL, made its clip-marking revision in metal on
the grade's spares, and gave SIGNOFF PASS for both levels, ``maglic_prf_150``
(29 checks) and ``maglic_prf_150_eco`` (30), with every own check passing.
It wrote the grade's figures to ``runs/signoff.csv``. The console lines are
kept in ``runs/r23_signoff_excerpt.txt``, and the routed layout is
``runs/maglic_prf_150_routed.png``. The run took about 35 minutes. The 133 MHz
grade's routed DEF, rebuilt from the same commit, is equal byte for byte to
run r17's.

1 The grade against the 133 MHz grade
=====================================

The figures of both grades are given in the following table (sign-off
command unless noted). The 133 MHz grade's figures are those of runs r17 and
r18, which a sign-off of the same layout on this commit repeated.

=====================================  ====================  ====================  ====================  ====================
Figure                                 133 MHz base, r17     133 MHz clip, r18     150 MHz base          150 MHz clip
=====================================  ====================  ====================  ====================  ====================
Core period                            7.5 ns                7.5 ns                6.667 ns              6.667 ns
Setup, func, slow / typ / fast         +0.439 / +1.996 /     +0.409 / +1.991 /     +0.228 / +1.211 /     +0.227 / +1.178 /
                                       +2.562 ns             +2.559 ns             +1.738 ns             +1.717 ns
Setup, shift, slow                     +6.412 ns             +6.411 ns             +5.614 ns             +5.614 ns
Hold, slow / typ / fast                +0.236 / +0.148 /     +0.235 / +0.147 /     +0.208 / +0.111 /     +0.197 / +0.106 /
                                       +0.071 ns             +0.070 ns             +0.043 ns             +0.042 ns
Recovery, slow                         +2.62 ns              +2.64 ns              +2.45 ns              +2.45 ns
Reset tree depth, ``rst_core_n``       9 repair buffers      9                     4 planned buffers     4
Clock cells, both clocks (own report)  1,449                 1,449                 1,053                 1,053
``clk_core`` skew, slow                0.73 ns               0.73 ns               0.77 ns               0.77 ns
Clock power                            11.11 mW              11.14 mW              10.77 mW              10.79 mW
Power on the workload                  39.41 mW              39.48 mW              42.49 mW              42.56 mW
Static IR drop, VDD / VSS              0.43% / 0.40%         0.44% / 0.40%         0.36% / 0.72%         0.36% / 0.72%
Cell area                              652,981 um2           652,981 um2           649,076 um2           649,076 um2
Utilization of the free area (own)     53.2%                 53.2%                 52.9%                 52.9%
Spares put to use (own)                -                     244 of 418            -                     237 of 425
Nets rerouted by the change            -                     614                   -                     606
Overflow, flow's global route (own)    0 in the channels     -                     0 anywhere            -
Overflow, full route of the routed     1 (outside the        1                     19 (2 at bank 3's     19
layout (own)                           channels)                                   corner)
Throughput                             39,811 peaks/s        39,811 peaks/s        44,778 peaks/s        44,778 peaks/s
Die area                               2,245,682 um2         the same              2,245,682 um2         the same
DRC, LVS, antennas                     0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
=====================================  ====================  ====================  ====================  ====================

The grade meets every target at 6.667 ns: setup in both modes at the slow
corner with OCV, hold at all three corners, the port budgets and
uncertainties of the locked limits, IR drop, no overflow in the channels at
the flow's global route, the utilization window, DRC, LVS and antennas, the
scan shift through all eight chains, the four-state reset simulation, and
44,778 peaks per second measured by the locked bench at 6.667 ns against
44,100. The die is the frozen box, 2,245,682 um2, inside the goal of
2,245,600 to 2,245,800 um2.

2 The changed revision
======================

The change used 237 spares (14 buffers, 199 logic cells, 9 flops, 15
repeaters) and tied 86 dead gates. The frozen check found no change to the
base layers, pins, their order, the outline or the clock tree, and the GDS
of the two revisions differ on Metal1 to Metal5 and Via1 to Via4 alone. The
changed netlist was proved equal to the patched RTL's reference netlist, and
the changed paths keep +0.83 ns of setup at the slow corner. The late-change
report of the base reads 3.144 ns at the write data pins from every
startpoint against the grade's 2 ns.

3 What failed or went unchecked
===============================

The project's path report had read the constraints before the parasitics,
so the port budgets counted from a reference pin chosen without wires and
the report gave +0.106 ns for ``tgt_tready`` where sign-off, which reads the
parasitics first, passed with +0.228 ns for the whole design. The report and
the late-change report now read the parasitics first. They then give, for
the base, the lane 3 multiplier at +0.321 ns as the worst setup path (30
logic levels, without the derates of sign-off) and 3.144 ns at the write
data pins, which is unchanged.

Hold at the fast corner is +0.043 ns, 0.028 ns under the 133 MHz grade's,
on a scan path between lane 2's running sums. The full global route of the
routed layout reads 19 tracks over in front of the mouth of the channel
between banks 2 and 3, two of them on gcells that reach the channel's edge
at bank 3's corner. The flow's global route reads none, and the detailed
route is clean. The VSS drop rose to 0.72% on the lane 2 leaf at the top of
the northwest arm, inside the grid's aim of 1.5%. Metal density and fill are
not checked.
