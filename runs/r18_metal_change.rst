.. ============================================================================
.. r18_metal_change.rst - clip marking in metal on the base's spares
.. ============================================================================

====================================================
r18: Clip marking in metal on the spares, signed off
====================================================

The clip-marking revision is now made by ``make clip-eco`` on the routed
base of run r17 in metal and vias alone: ``scripts/spare_map.py`` maps the
patch onto the base's spare cells and writes the assignment, and
``flow/clip_eco.tcl`` rewires and routes again only the nets whose pins
changed (*Maglic-PRF Range Peak Refiner Specification*, section 9.3). No
cell was added, moved, resized or removed. The figures below come from the
same run as run r17, ``make signoff SIGNOFF_FLAGS=--record`` on commit
425a635, which gave SIGNOFF PASS for the revision with 30 checks
passed and wrote its figures to ``runs/signoff.csv``.

1 Trials
========

The first assignment took for each patch cell the free spare of its type
nearest the mean place of its connections, in the order of their
connections to the base. Its write data paths missed setup:

::

    spare_ingress_flags_66/Y (sg13g2_inv_1)      0.42    2.74 v
    spare_ingress_data_83/Y (sg13g2_nor4_1)      1.19    3.93 ^
    spare_ingress_data_36/Y (sg13g2_nand4_1)     1.15    5.08 v
    ...
    u_ingress.wr_data[20]$_DFFE_PN0P_/D                  8.80
    slack (VIOLATED)                                    -0.26

The x1 spares drove wires across the 200 by 240 um write data register. The
assignment now swaps spares of a type while that shortens the patch's wires
(half-perimeter of its nets), which gave +0.716 ns on the changed paths, and
+1.946 ns in this run.

Nets that keep only their driver, the outputs of the dead gates, were left
with global-route guides and no wire, which the antenna check refuses
(ANT-9311). Their guides are now cleared.

The first sign-off of the revision (run r18a, on the base of run r17a)
passed every check of the sign-off command but the record, whose figures
had moved. The project's own proof of the changed netlist against the
reference netlist, which compares register by register and by name, ended
without an answer:

::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a
    register's pin rests on a register that has no partner

The spare flops that hold no register have no partner, and those that hold
the new registers go by spare names. The equivalence copy now takes the
unused spare flops out with their chain closed over them and names the used
ones after their registers, as the assignment gives them; the proof then
passed, for the base too. The sign-off command's own equiv and rtl checks
pair registers by function and passed without it.

The review of the plan (design review, R33 to R39) found the flag select's
x1 gates driving 305 and 369 um to the last station. On the layout of run
r18a at the slow corner (``build/maglic_prf_eco/views/maglic_prf_slow.spef``),
their wires read:

::

    net                 driver            span um   cap fF  slew ns
    spare_eco_net_24    sg13g2_a21oi_1        305     46.5    0.621
    spare_eco_net_35    sg13g2_a21oi_1        369     54.9    0.729

An x1 gate or a flop more than 150 um from the first station now drives a
spare buffer beside it first. In this run every segment of the five crossing
nets is driven by a buf_4 but the first of two bank bits, which their flops
drive 137 and 152 um to the first station. The largest slew on those nets
is 0.235 ns and the largest load 96 fF:

::

    net                          driver            span um   cap fF  slew ns
    u_format.buffer_bank_q[0]    sg13g2_sdfrbpq_1      152     34.9    0.235
    spare_eco_net_11             sg13g2_buf_4          410     56.7    0.119
    spare_eco_net_12             sg13g2_buf_4          203     37.8    0.085
    spare_eco_net_13             sg13g2_buf_4          444     96.0    0.179

The assignment changed with Python's hash seed: three swaps of equal cost
were taken in another order. The costs are now summed in a fixed order, and
three seeds gave the same assignment.

2 The change
============

The spares put to use are given in the following table, by role
(``build/maglic_prf_eco/clip_eco/assignment.txt``).

==================  =====  =============================================
Role                Count  Cells
==================  =====  =============================================
Patch logic         199    nor2 56, inv 38, nor3 32, a22oi 19, nand4 11,
                           nor4 11, nand2 9, a21oi 7, nand3 6, o21ai 6,
                           a221oi 4
New registers       9      eight clip flags and the record bit's flop
Fanout and local    20     buf_4
buffers
Repeaters           15     buf_4, one for each of the five crossing nets
                           at each of the three stations
Twin                1      inv_1 beside the formatter's load enable
Total               244    at most 250
==================  =====  =============================================

They came from the ingress pools (133 and 66), the register file's (24), the
record pool (6) and the stations (15), with no loan from the general pool.
85 dead gates of the base had their inputs tied to the shared ties, and 559
nets were routed again. 174 spares are left free, listed by pool, type and
site in ``spares_free.txt``. The layers of the two revisions' GDS, compared
by ``make layer-diff``, are given in the following table.

================  ============================  ==============================
Layers            Base and changed revision     Differing area
================  ============================  ==============================
Metal1            differ (wires and vias only)  285 um2
Via1              differ                        48 um2
Metal2            differ                        3,350 um2
Via2              differ                        109 um2
Metal3            differ                        4,809 um2
Via3              differ                        40 um2
Metal4            differ                        4,358 um2
Via4              differ                        25 um2
Metal5            differ                        4,046 um2
NWell, Activ,     shared                        0
GatPoly, pSD,
Cont, the cells'
pins and labels
TopVia1,          shared                        0
TopMetal1
================  ============================  ==============================

3 Figures before and after
==========================

The figures of the base (run r17) and of the revision are given in the
following table.

==============================  ===========================  ===========================
Figure                          Base, r17                    Clip marking, r18
==============================  ===========================  ===========================
Verdict                         PASS, 29 passed              PASS, 30 passed (frozen 5 of 5,
                                                             goals 4 of 4)
Frozen table                    not applicable               base layers, pins, pin order,
                                                             outline, clock tree: 0 changes
Cells added, moved, resized,    not applicable               0, 0, 0, 0; 614 nets rerouted
removed                                                      (the command's count)
Spares put to use               none                         244 of at most 250
Setup slack, func, slow         +0.439 ns                    +0.409 ns
Setup slack, func, typ / fast   +1.996 / +2.562 ns           +1.991 / +2.559 ns
Hold slack, slow / typ / fast   +0.236 / +0.148 / +0.071 ns  +0.235 / +0.147 / +0.070 ns
Setup slack, shift, slow        +6.412 ns                    +6.411 ns
Changed paths, flow's slow      not applicable               +1.946 ns setup, +0.278 ns
corner                                                       hold
Utilization of the free area    53.2%                        53.2%, the same cells
Power on the workload           39.41 mW                     39.48 mW
IR drop, VDD / VSS              0.43% / 0.40%                0.44% / 0.40%
Wire length                     2.654 m                      2.681 m
Full global route of the        1 track over (beside         1 track over (the same)
routed layout                   bank 3)
DRC, LVS, routing, antennas     0, pass, 0, 0                0, pass, 0, 0 (no antenna
                                                             round)
Equivalence                     command's equiv and rtl      command's equiv and rtl; own
                                                             proof to the reference
Scan shift, reset simulation    0 mismatches; no unknown     0 mismatches; no unknown,
                                                             ID 0x5052_4602
==============================  ===========================  ===========================

4 Not checked
=============

Metal density and fill are not checked, as for the base. The slew of the
five crossing nets was read in a session of OpenROAD on the run's slow SPEF,
not by a check of the project's; the sign-off command's electrical check
covers every pin.
