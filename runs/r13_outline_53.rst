.. ============================================================================
.. r13_outline_53.rst - base closed again on the outline at 53%
.. ============================================================================

=============================================
r13: Base revision on the outline at 53%
=============================================

The routed layout of runs r11 and r12 filled 51.0% of the area free of macros
and halos, against the specification's 53%, because the floorplan had sized
the side S for an assumed growth of 1.15 from the scan netlist to the routed
block. Run r11 measured 1.118 (649,201 um2 routed over 580,858 um2
synthesized with scan flops). Both revisions must keep one outline and pins,
so the outline was settled before the clip-marking change: the floorplan now
derives S from the measured growth (specification, section 7.1), and the
base was closed again on it. The RTL did not change.

``make signoff`` ran on commit 6aa2a3b with sign-off command 1.6d and ended
with SIGNOFF PASS and exit 0 in 16 min 36 s on seven cores, with
``--record`` since the outline moves the recorded figures. Every own check
passed. The console lines are kept in ``runs/r13_signoff_excerpt.txt``.

1 Outline
=========

With g = 1.118 the equation of section 7.1 gives S = 1,497.83 um, and the
step of 6.72 um gives 1,498.56 um. The bank columns, channels and regions
follow from S by the same derivation, and the pins keep their edges and
order. The frozen outline and pins (``flow/frozen_outline.txt``) were
written anew from this layout. The outline's figures are given in the
following table.

============================  ==============  ==============
Figure                        Run r12         Run r13
============================  ==============  ==============
Side S                        1,518.72 um     1,498.56 um
Bounding box (die area)       2.3065 mm2      2.2457 mm2
Free area                     1.272 mm2       1.227 mm2
Utilization, placed           48.1%           50.3%
Utilization, routed           51.0%           53.3%
Growth after placement        6%              6%
============================  ==============  ==============

The target check now accepts 53% +/- 0.7% (the side's step of 6.72 um is
0.65 points of utilization), and the floorplan check projects the placed
figure by the measured 6% in place of the assumed 10%.

2 Channel mouth overflow
========================

The first build on the new outline (r13a) stopped at global route with 22
tracks of overflow in the channels, all on Metal3 and Metal5 at the mouth of
the channel between banks 4 and 5 (x 1,073 to 1,080 um, y 547 to 626 um).
The congestion report named the channel's bank nets together with the leaf
clock nets and the product nets of lane 3, whose region ends at the column's
halo. Every net of the channel turns into the strip at its mouth, on the same
horizontal layers that the cells in front of the mouth need, and the
narrower strip of the smaller outline had packed lane 3 against it.

A partial placement blockage of 30% in a band 36 um deep in front of each
mouth (``CHANNEL_MOUTH_DEPTH`` and ``CHANNEL_MOUTH_DENSITY``), removed after
global placement as the ingress blockage is, cleared it (r13b). A band of
72 um left one track over at the mouth, and widening the channel to 75.6 um
(``CHANNEL_DENSITY`` 0.38) cleared the channel but cost 0.47 ns of setup at
global route, so the band of 36 um was kept. The three trials at global
route are given in the following table.

==============================  ===========  ==========  ===========
Trial at global route           Channels     Elsewhere   WNS
==============================  ===========  ==========  ===========
No band (r13a)                  22           0           +0.023 ns
Band 36 um at 30% (r13b)        0            1           +0.453 ns
Band 72 um at 30%               1            0           +0.360 ns
Channel 75.6 um, no band        0            4           -0.019 ns
==============================  ===========  ==========  ===========

3 Provisions for the late change
================================

The clock leaves of the ingress and the formatter are split to at most 4
sinks (``CTS_SPARE_UNITS``, ``CTS_SPARE_LEAF_SINKS``), so that the change's
new flops can join them and they stay within 6. This split 81 leaf nets and
added as many leaf buffers. The late-change report now counts the room up to
6 sinks a leaf and requires room for the change's 9 flops. Its figures are
given in the following table.

=================================  ==============  ==============
Provision                          Run r12         Run r13
=================================  ==============  ==============
Write data slack, worst bit        6.093 ns        6.033 ns
Logic levels on that path          2               2
Ingress region density             40.4%           44.2%
Largest ingress or formatter leaf  6               4
Room on those leaves, up to 6      not counted     551 flops
=================================  ==============  ==============

The ingress region's density rose with the smaller outline and the extra leaf
buffers, and stays under 45%.

4 Supply feed
=============

The drop was computed so far with ideal supplies along the whole length of
every TopMetal1 stripe. The chip feeds the stripes only where its TopMetal2
grid crosses them, so the sign-off configuration now feeds each rail at
those crossings for the chip grid stated in the integration notes (115 on
VDD and 110 on VSS). On the layout of run r12 the drop was unchanged by this
(0.543% and 0.438%, against 0.54% and 0.43% along the stripes). In run r13
it is 0.62% on VDD and 0.43% on VSS at 40.5 mW. ``scripts/chip_grid.py``
writes the points, and ``make signoff`` checks them against the layout; the
check was seen to fail on a copy with one point moved by 1 um.

5 Results
=========

The results of the sign-off command and of the project's own checks are
given in the following table.

==============================  ==============================  ==============================
Check or figure                 Run r12                         Run r13
==============================  ==============================  ==============================
Verdict                         PASS, 30 passed                 PASS, 29 passed (record
                                                                written, not compared)
Setup slack, func               +0.306 ns slow                  +0.407 ns slow, +1.912 typical,
                                                                +2.507 fast
Hold slack, func and shift      +0.050 ns fast                  +0.240 ns slow, +0.141 typical,
                                                                +0.064 fast
Setup slack, shift              +6.463 ns slow                  +6.444 ns slow
Die area goal                   not set                         2.2457 mm2 in 2.22 to 2.27
Cell area                       649,201 um2                     654,469 um2
Power, IR drop                  39.38 mW; 0.54%, 0.43%          40.53 mW; 0.62%, 0.43%
                                (along the stripes)             (at the chip grid's crossings)
DRC, LVS, router, antennas      0, pass, 0, 0                   0, pass, 0, 0
Mutants                         27 of 30, 20 of 20              27 of 30, 20 of 20
Wire length                     2.690 m                         2.663 m
Scan shift, reset simulation    0 mismatches; no unknown        0 mismatches; no unknown
Clock and target checks         9 of 9                          9 of 9
==============================  ==============================  ==============================

The worst path of each clock, from ``scripts/path_report.tcl`` on the
project's own corner parasitics, is given in the following table. The sign-off
command's own extraction (maximum RC 1.12 times nominal) reads the worst
``clk_core`` setup path as +0.407 ns, from ``u_lane[2]``'s unity phasor
register to its product register bit 16, inside the same lane.

==========  ======  ========  ======================================  ======  =======================================
Clock       Check   Slack     Start and end                           Levels  Limited by
==========  ======  ========  ======================================  ======  =======================================
clk_core    setup,  +0.520    u_lane[2] first_q[6] to                 32      the lane's running sum: the product's
            slow    ns        g_sum[1].re_q[31]                               carry chain of a21o and o21ai cells
                                                                              into a 32-bit add
clk_reg     setup,  +6.793    u_regs core_alive_q to                  0       the crossing bound of one core period
            slow    ns        u_alive_sync.meta_q                             on the synchronizer's first stage
clk_core    hold,   +0.062    u_bank[5] din_q[19] to                  0       a scan path between the two banks of a
            fast    ns        u_bank[4] rd_data_q[25]/SCD                     channel, one flop to the next
clk_reg     hold,   +0.133    port reg_wdata[1] to                    0       the port's 9 ns budget against the
            fast    ns        u_regs wdata_q[1]                               register clock's insertion delay
==========  ======  ========  ======================================  ======  =======================================

6 Not checked
=============

Metal density and fill are not checked by any step. The three surviving
mutants of run r12 were not revisited. Trials r13a and r13b and the other
two trials of section 2 were judged at global route only.
