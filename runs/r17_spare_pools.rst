.. ============================================================================
.. r17_spare_pools.rst - spare cell pools in the base, signed off
.. ============================================================================

==============================================
r17: Spare cell pools in the base, signed off
==============================================

The base now carries spare cells for the clip-marking change and for later
fixes (*Maglic-PRF Range Peak Refiner Specification*, sections 7.7 and 9.4).
``flow/spares.tcl`` places the pools of ``flow/spare_pools.txt`` after the
placement stage's tie step, with shared ties of at most 8 loads, and the
leaves of the ingress and the formatter are no longer split to 4 sinks. The
RTL, the outline, the pins and the limits did not change. The figures below
come from ``make signoff SIGNOFF_FLAGS=--record`` on commit 425a635 with
sign-off command 1.6d, twelve sign-off cores and six flow threads, which gave
SIGNOFF PASS with 29 checks passed and wrote the base's figures to
``runs/signoff.csv``. The same run made and signed off the changed revision
(run r18). Its console lines are kept in ``runs/r17_signoff_excerpt.txt``.

1 Trials
========

Each trial ran the flow to the final layout, about a minute.

The first pools (5,146 um2) packed the flag pool around the busy flags. The
channel between banks 2 and 3 then overflowed at global route, one track at
the bank's corner:

::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_54_clk_core net:clknet_leaf_6_u_bank_3__u_bank__033_ ...
        comment: capacity:5 usage:6 congestion:1
        bbox = (410.4000, 871.2000) - (417.6000, 878.4000) on Layer -

A pool packed at one point adds about 20% of density there. Spread over the
busy flags, the bank number and the write enables, the flag pool left the
channels without overflow. Holding the pools in place while the placer
spread the other cells again around them (an incremental global placement)
was tried and stopped the stage under the router's no-guess rule
(LPN-0300). It was not pursued.

The legalizer kept the spares out of the ingress region, whose members only
it keeps inside and whose other cells it pushes to the edge: none of the
ingress spares stood inside it and 79 stood within 5 um of its edge. The
ingress, record and register file pools now join their units' regions.

The first sign-off of the base (run r17a) failed the electrical check on
four SRAM input pins of bank 7:

::

    FAIL  electrical   15 of 19 items passed, 84 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst
        u_bank[7].u_bank.u_sram.u_macro/A_DIN[13] 0.9311 ns (at most 0.5952), ...

A hold buffer (``hold14206``, sg13g2_buf_1) had been legalized below the
bank at (1220.2, 94.5) um, and its 524 um of wire ran round the bank to the
pin on the far edge. The routed repair had fixed slew on estimated wires
only. It now repairs slew again on the extracted wires after the detailed
route, and the layout reads no slew violation at the flow's slow corner.

The counts raised after the review of the plan (design review, R35 and R37)
brought the overflow of one track back to the same bank corner, this time
on the vertical tracks of the 5 um halo beside bank 3 (capacity 12, usage
13). The channel mouth bands now reach half their depth (18 um) past each
mouth on both sides, since the nets that run along a bank's edge turn into
the channel at its corners. The channels then read no overflow, and one
gcell edge beside bank 3 at (417.6, 842.4) um, outside the channels, stays
one track over at global route. The detailed route closes it, and a full
global route of the routed layout reads one track over too, as it does for
the changed revision (run r18).

2 Pools
=======

The pools of the run are given in the following table
(``build/maglic_prf/place/spares.txt``).

=================  =====  =====  =====  ==========
Pool               Cells  Flops  Ties   Area um2
=================  =====  =====  =====  ==========
ingress_data       168    0      51     1,894
ingress_flags      81     10     22     1,406
format_record      16     3      5      348
regs_rdata         41     2      14     566
station0 to 2      18     0      3      282
general, 15 sites  94     4      30     1,261
Total              418    19     125    5,759
=================  =====  =====  =====  ==========

The 19 spare flops are sinks of the clock trees and members of the chains:
chains 0 to 2 hold 642 flops, chains 3 to 6 hold 641 and chain 7 holds 250.

3 Figures before and after
==========================

The figures of run r13 (release 1.0) and of this run are given in the
following table. The sign-off figures are the command's, the rest the
project's own checks on the routed layout.

==============================  ===========================  ===========================
Figure                          Run r13                      Run r17
==============================  ===========================  ===========================
Verdict                         PASS, 29 passed              PASS, 29 passed (record
                                                             written)
Setup slack, func, slow         +0.407 ns                    +0.439 ns
Setup slack, func, typ / fast   +1.912 / +2.507 ns           +1.996 / +2.562 ns
Hold slack, slow / typ / fast   +0.240 / +0.141 / +0.064 ns  +0.236 / +0.148 / +0.071 ns
Setup slack, shift, slow        +6.444 ns                    +6.412 ns
Cell area, routed               654,469 um2                  652,981 um2, 5,759 of them
                                                             spares
Utilization of the free area    53.3%                        53.2%
Ingress region density          44.2%                        41.7% without the clip pool,
                                                             47.0% with it
Write data slack, from the      6.033 ns, 2 levels           6.080 ns, 2 levels
boundary register
Write data slack, any start     not measured                 3.182 ns (at least 3 ns)
Clock leaf sinks                6 (4 in ingress and          6, spare flops counted
                                formatter)
Power on the workload           40.53 mW                     39.41 mW
IR drop, VDD / VSS              0.62% / 0.43%                0.43% / 0.40%
Wire length                     2.663 m                      2.654 m
Global-route overflow           0                            0 in the channels, 1 beside
                                                             bank 3
DRC, LVS, routing, antennas     0, pass, 0, 0                0, pass, 0, 0
Mutants                         27 of 30, 20 of 20           27 of 30, 20 of 20
==============================  ===========================  ===========================

The routed logic is 7,247 um2 smaller than in run r13, mostly because the
81 leaf buffers of the 4-sink split are gone, so the spares fit with 0.54
points of room under the utilization window's edge (specification section
7.7). With the project's own corner parasitics (``make path-report``) the
worst ``clk_core`` setup path at the slow corner is lane 2's running sum
(+0.578 ns, 35 levels) and the worst hold path at the fast corner a scan
path from bank 6's write data register to its read data register (+0.076
ns). The late-change report's targets all pass:

::

    data_slack     6.080 ns                     >= 2.0 ns      PASS
    data_levels    2                            <= 2           PASS
    pin_slack      3.182 ns                     >= 3.0 ns      PASS
    density        41.7%, 47.0% with spares     < 45%          PASS
    leaf_loads     6                            <= 6           PASS
    spare_flops    13 flops                     >= 9 flops     PASS

4 Not checked
=============

Metal density and fill are not checked by any step. The incremental
placement around held spares was stopped, not judged. The IR drop moved
from 0.62% to 0.43% on VDD with the new placement; the grid and its feed
points did not change.
