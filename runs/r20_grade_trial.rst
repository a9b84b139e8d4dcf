.. ============================================================================
.. r20_grade_trial.rst - trial of the 150 MHz grade, go decision
.. ============================================================================

=========================================================
r20: Trial of the 150 MHz grade at 6.667 ns, go decision
=========================================================

The trial synthesized and placed the frozen RTL at a 6.667 ns core period
with every other setting of the 133 MHz grade: leaves of 6 sinks within
60 um, no bound on skew, the repair-built reset trees and release 1.1's
spare pools (*Maglic-PRF Range Peak Refiner Specification*, section 10).
It ran on commit 57b0cfa with the overrides ``RESET_TREE=repair
CTS_LEAF_SINKS=6 CTS_MAX_SKEW= CTS_SRAM_INPUT_STAGES=0
CTS_LEAF_DIAMETER=60 SPARE_POOLS=flow/spare_pools.txt``, four flow threads,
in ``build/trial150``. It gave the same figures as its first run on the
uncommitted work tree, before the grade's own settings existed.

1 Synthesis
===========

Synthesis at 6.667 ns made the lanes and the zoom unit larger. The logic
cells by unit are given in the following table (``make count`` format,
buffers and ties aside).

================  ===========  ===========  ==================  ==================
Unit              Cells 7.5    Cells 6.667  Area 7.5 um2        Area 6.667 um2
================  ===========  ===========  ==================  ==================
``u_lane`` (4)    18,789       19,372       249,747             253,951
``u_fit``         8,269        8,406        125,770             126,745
``u_zoom``        2,083        2,242        28,336              29,968
``u_bank`` (8)    768          768          31,263              31,274
other units       3,651        3,669        69,845              69,899
Total             33,560       34,457       504,961             511,837
================  ===========  ===========  ==================  ==================

The floorplan kept the frozen outline. From the area alone it would have
given S = 1,505.28 um, one 6.72 um step over the frozen 1,498.56 um, as the
plan's review had foreseen (design review, T1)::

    floorplan: S = 1498.56 um (frozen), core 1659606 um2, banks with halos 434390 um2
    floorplan: the area alone would give S = 1505.28 um; projected utilization 53.62%

2 Placement and the decision
============================

The gate of the trial was a worst slack of -0.333 ns (5% of the period)
with ideal clocks. The placement read +0.152 ns, so the trial went on and
the RTL stays frozen. The worst slack by unit at placement is given in the
following table (``build/trial150/place/paths_by_unit.txt``).

================  ==============  =================================================
Unit              Worst slack     Endpoint
================  ==============  =================================================
``u_fit``         +0.150 ns       ``u_fit.g_word_b[3].word_q[10]``
``u_zoom``        +0.150 ns       ``u_zoom.mag_q[24]``
``u_lane``        +0.360 ns       ``u_lane[3].u_lane.prod_1_q[15]``
``u_format``      +0.480 ns       ``u_format.out_high_q[49]``
``u_array_ctrl``  +0.490 ns       ``u_array_ctrl.iter_diff_q[23]``
``u_bank``        +0.650 ns       ``u_bank[4].u_bank.rd_data_q[31]``
``u_ingress``     +1.170 ns       ``u_ingress.queue_read_q[3]``
ports             +1.270 ns       ``tgt_tdata[54]``
================  ==============  =================================================

Run r17 had placed at -0.391 ns at 7.5 ns. Synthesis at the shorter period
mapped the multipliers and the zoom magnitude for speed, which the
placement kept.

3 Clock tree, global and detailed route
=======================================

The tree and its repair left +0.331 ns of setup at the slow corner and
+0.033 ns of hold at the fast corner. Global route then stopped on 7 tracks
of overflow at the mouth of the channel between banks 4 and 5::

    global route: overflow 7 on 6 gcell edges, 7 in the channels; WNS 0.232 ns, TNS 0.0 ns
    Error: stage.tcl, 65 global route: the channels between banks overflow by 7

The nets over the edges at x = 1,073 to 1,080 um were the banks' address and
write data nets and the hold cells on them. On this tree the registers that
drive the SRAM inputs arrive 1.33 to 1.41 ns after the edge, and the SRAM
branch 0.70 ns, so the lead was 0.63 to 0.71 ns against the 0.89 ns of the
133 MHz grade, and hold at the macro's inputs took about 30 cells in front
of each mouth. The trial was routed past the stop (``make -o`` on the
global route), to read its routed timing:

=====================================  ==============  =====================
Figure                                 Trial, r20      Run r17 (7.5 ns)
=====================================  ==============  =====================
Setup, slow, placed, ideal clocks      +0.152 ns       -0.391 ns
Setup, slow, after the tree            +0.331 ns       -
Setup, slow, routed, extracted         +0.347 ns       +0.439 ns (sign-off)
Hold, fast, routed, extracted          +0.065 ns       +0.071 ns (sign-off)
Worst path, slow, hand-off SPEF        +0.406 ns       -
(lane 3 multiplier, 27 levels)
Clock buffers, ``clk_core``            1,403           1,397
Leaves of ``clk_core``                 1,119           1,111
Spread of ``clk_core``, slow           0.972 ns        0.73 ns
Hold cells, routed                     596             470
Utilization, routed                    54.5%           53.2%
=====================================  ==============  =====================

The routed slack shows no path that synthesis, placement, skew and sizing
cannot close, so no RTL change was made. The area is the trial's fault: it
left the window by 0.8 points, from the faster logic (+6,876 um2), the hold
cells and a tree that fills its leaves with 4 sinks on average.

4 Skew of the named branches
============================

The arrivals at the register clock pins of the trial's routed layout at
the slow corner, without derates, are given by branch in the following
table (``build/trial150/clock/clock_slow.txt``, arrivals by branch).

===========================================  =========  =============  =============
Branch                                       Registers  Mean ns        Range ns
===========================================  =========  =============  =============
Free tree                                    1,383      1.472          1.334-1.654
Read data, banks 0, 1 and 7                  96         2.16-2.28      2.140-2.307
Read data, banks 2 to 6                      160        1.72-1.89      1.703-1.916
Fitter datapath (``u_datapath_gate``)        329        1.452          1.392-1.540
Fitter words A (``g_word_a``)                308        1.44-1.77      1.437-1.798
Fitter words B (``g_word_b``)                280        1.74-1.82      1.709-1.852
Lane datapaths (``u_lane_gate``)             807        1.44-1.81      1.361-1.890
===========================================  =========  =============  =============

The read data branches of the far banks arrive up to 0.8 ns after the free
tree, which gives the read path time and takes it from the path to the
lanes. The fitter's word B branches arrive about 0.3 ns after its datapath
branch, which is the skew that run r17's worst path paid.

5 What followed
===============

The grade's own settings (run r21) give the tree leaves of 8 sinks, put two
buffers behind the leaves of the SRAM input registers, so that the SRAM
branch leads them by 1 ns again, bound the skew and build the reset trees
as planned trees. The patch mapped onto release 1.1's pools needed a nor3_1
in the register file's pool, which has none (``spare map: no free nor3_1 for
u_regs.clip_eco_139``), so the grade's pools are derived from its own patch
(run r22).
