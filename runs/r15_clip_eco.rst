.. ============================================================================
.. r15_clip_eco.rst - clip-marking ECO on the base of run r13, signed off
.. ============================================================================

==============================================
r15: Clip-marking ECO, signed off
==============================================

The clip-marking revision was made by ``make clip-eco`` on the routed
database of run r13 and signed off with ``signoff/maglic_prf_eco.toml``
(same limits, the chip grid's feed points, a frozen table and a goal of at
most 250 cells added or moved). The RTL change and the bench, model and
cases are the patches in ``eco/``, applied to a copy. The base's RTL,
scripts and database did not change.

1 First sign-off: undecided fitter registers
============================================

The first sign-off of the revision failed one item, with every other check
passing:

::

    ERROR equiv        5 of 6 items passed, 496 s
            error registers: 13 of 4730 registers' next states are undecided:
            u_fit.u_mac.m1_low[11], u_fit.u_mac.m1_low[12], ... and 8 more

The configuration then named the patched RTL's own synthesized netlist as
the netlist to prove the ECO against. Synthesis builds every unit with the
timing of the whole design, so the fitter, whose RTL did not change, came
out with another structure (prf_fit 1,006,090 bytes of netlist against
1,003,075), while the ECO keeps the base's fitter cells. The proof of the
restructured multiplier did not finish.

The fix is at the cause. The revision's reference netlist takes the units
whose RTL changed (``prf_ingress``, ``prf_format``, ``prf_regs`` and the
top level) from the patched synthesis and every other unit from the base's
synthesis (``scripts/splice_units.py``), flattened by Yosys, since synthesis
writes no netlist that it did not build. The changed points, the copied
cones and the proof all use it. The ECO netlist was then proved equal to it
in 100 s, and the sign-off command's rtl check matches the ECO netlist to
the patched RTL.

2 Second sign-off: SIGNOFF PASS, chains unbalanced
==================================================

With the reference netlist, the sign-off command gave SIGNOFF PASS, 30
passed, in 17 min 12 s, with every own check passing (run r15a, 219 cells
added, none moved). The floorplan check, read by the target check on the
final layout, noted the scan chains as unbalanced: the ECO had put each new
flop into the nearest chain segment, and seven flags went into chain 4,
which passes the ingress region (647 flops against 639). The ECO now takes
only the shortest chains of the flop's clock, so chains 0 to 6 hold 640 or
641 flops; the longer scan wires took five more buffers (224 cells added).

3 The ECO
=========

The equivalence step listed the D pins of the 32 write data register bits,
of ``reg_rdata[0]`` and ``reg_rdata[1]``, 9 new registers and the output
``tgt_tdata[6]``. The cells that the ECO changed, fill cells aside, are
given in the following table, as the sign-off command's frozen check counts
them.

==========  ======  ======  ========  =====  ======
Change      Flops   Logic   Buffers   Ties   Total
==========  ======  ======  ========  =====  ======
Added       9       184     31        0      224
Moved       0       0       0         0      0
Resized     0       0       0         0      0
Removed     0       80      9         1      90
==========  ======  ======  ========  =====  ======

Every base cell was locked and kept from repair, so none moved or was
resized, and the frozen check found only the 9 new clock sinks and the 90
removed cells, which its table lists. The layout's cells by kind before and
after are given in the following table.

=====================  ==========  ==========
Cells                  Base, r13   ECO
=====================  ==========  ==========
Flops                  4,721       4,730
Logic and inverters    30,730      30,834
Buffers and delay      3,160       3,182
Clock buffers          1,649       1,649
Clock gates            60          60
Ties                   1,193       1,192
Antenna diodes         5           5
Macros                 8           8
=====================  ==========  ==========

The clip flags landed at x 635 to 729 um and y 760 to 813 um in the ingress
region, and ``out_clip_q`` at (34.1, 147.4) um in the formatter's region.
The flags joined four ingress leaves, which now have 6, 5, 4 and 3 sinks,
and ``out_clip_q`` a formatter leaf, which now has 4, with a clock slew
of at most 0.070 ns at the slow corner. The grid check found the 17,083
supply shapes of the revision equal to the base's.

4 Figures before and after
==========================

The sign-off figures of the base (run r13) and of the revision (run r15, on
commit 6a21398, recorded in ``runs/signoff.csv``) are given in the following
table.

==============================  ===========================  ===========================
Figure                          Base, r13                    Clip marking, r16
==============================  ===========================  ===========================
Setup slack, func, slow         +0.407 ns                    +0.408 ns
Setup slack, func, typ / fast   +1.912 / +2.507 ns           +1.745 / +2.429 ns
Hold slack, slow / typ / fast   +0.240 / +0.141 / +0.064 ns  +0.238 / +0.144 / +0.064 ns
Setup slack, shift, slow        +6.444 ns                    +6.444 ns
Utilization of the free area    53.3%                        53.5%
Cell area                       654,469 um2                  656,140 um2
Power on the workload           40.53 mW                     40.65 mW
IR drop, VDD / VSS              0.62% / 0.43%                0.62% / 0.43%
Wire length                     2.663 m                      2.687 m
DRC, LVS, routing, antennas     0, pass, 0, 0                0, pass, 0, 0
==============================  ===========================  ===========================

The new paths keep their margin. At the slow corner with the flow's
extraction, the flag select from the clip flags to ``out_clip_q`` has 4.03 ns
of slack, and the write data paths from the boundary register 3.34 ns
against 6.03 ns in the base: the detector and the write enable, which drives
all 32 zeroing gates through buffers, took 2.7 ns there, more than the 1.6 ns
that synthesis of the unit alone gave. The worst new path at the typical
corner is ``tgt_tready`` to ``out_clip_q`` (+1.745 ns), the same
port path as the record register's other bits.

5 Not checked
=============

The changed revision's global route was not measured again: its 224 cells
were routed incrementally on the base's global route, whose channel overflow
of 0 the target check reads. Metal density and fill are not checked, as for
the base.
