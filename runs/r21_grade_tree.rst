.. ============================================================================
.. r21_grade_tree.rst - clock and reset trees of the 150 MHz grade
.. ============================================================================

=====================================================
r21: Clock and reset trees of the 150 MHz grade
=====================================================

The trial (run r20) stopped at global route on 7 tracks of overflow at the
mouth of the channel between banks 4 and 5, where hold cells on the SRAM
inputs had gathered. This run gave the grade its own tree and reset
settings (*Maglic-PRF Range Peak Refiner Specification*, sections 10.3 and
10.4) and took the stages from placement to the routed layout again on the
work tree that became commit 57b0cfa, with six flow threads. Each step below
changed one setting and ran the flow to global route, about two minutes.

1 Reset trees
=============

The planned trees replaced the 609 buffers that the placer and repair had
strung on the two reset nets::

    reset tree: rebuffer6131 reaches 2514 clear pins through 4 levels of buffers, 364 in all
    reset tree: _1224_ reaches 228 clear pins through 3 levels of buffers, 34 in all
    reset tree: 609 buffers taken out, 857 nets kept from timing repair

Placement read +0.197 ns with them, against +0.152 ns with the repair-built
trees.

2 The SRAM lead and the channel mouths
======================================

With leaves of 8 sinks and the bound on skew, global route overflowed again,
now 4 tracks at the mouth of the channel between banks 2 and 3. The cells in
front of that mouth were the hold cells of the SRAM inputs (18 buf_1 and 9
delay cells within 30 um of it), each between an address or write data
register and its macro pin::

    hold14144: from u_bank\[2\].u_bank.addr_q\[4\]$_DFF_P_ to {u_bank\[2\].u_bank.u_sram.u_macro/A_ADDR[4]}
    hold14171: from u_bank\[2\].u_bank.din_q\[26\]$_DFF_P_ to {u_bank\[2\].u_bank.u_sram.u_macro/A_DIN[26]} ...

At the slow corner the SRAM branch arrived at 0.70 ns and those registers at
1.33 to 1.41 ns, against 1.58 ns in the 133 MHz grade. The tree had put them
early, and the lead of 0.63 to 0.71 ns no longer covered the macro's input
hold. The fix puts buffers of their own behind the leaves of these
registers, so that the lead is restored where it is needed and nowhere
else. The steps are given in the following table.

========================  ========  ===============  ===============  ==============
Buffers behind the leaf   Buffers   Overflow, GR     Hold cells near  Setup, GR
                                                     the mouth
========================  ========  ===============  ===============  ==============
none                      0         4 (channel 1)    30               +0.175 ns
one                       74        1 (channel 1)    12               +0.197 ns
two                       148       0                not counted      +0.251 ns
========================  ========  ===============  ===============  ==============

With one buffer the last track over was a vertical one at the corner of
bank 3 (capacity 12, usage 13). With two, the lead at the routed layout is
1.01 to 1.05 ns and the channels read no overflow.

3 Routed figures and what failed
================================

The routed layout met timing with the flow's extracted figures, +0.341 ns
of setup at the slow corner and +0.082 ns of hold at the fast corner, but
left the utilization window:

=====================================  ==============  ==============
Figure                                 Trial, r20      This run
=====================================  ==============  ==============
Clock cells, both clocks               1,459           1,565
Leaves of ``clk_core``                 1,119           1,103
Spread of ``clk_core``, slow           0.97 ns         0.70 ns
Utilization, routed                    54.5%           53.9%
=====================================  ==============  ==============

Leaves of up to 8 sinks did not fill: within the 60 um span the builder
found 4 sinks a leaf on average, and the tree grew. The builder also kept a
skew of 0.63 ns under its bound of 0.35 ns, which it applies only between
registers that it finds related (``CTS-0912 ... That passes -max_skew``).
Run r22 takes up the area.
