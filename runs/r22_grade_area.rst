.. ============================================================================
.. r22_grade_area.rst - area and spare pools of the 150 MHz grade
.. ============================================================================

=====================================================
r22: Area and spare pools of the 150 MHz grade
=====================================================

Run r21 routed the grade at 53.9% of the free area, over the window's edge
of 53.7% as printed. This run brought it back inside and gave the grade its
own spare pools (*Maglic-PRF Range Peak Refiner Specification*, sections
10.5 and 10.6). Each step ran the flow to the routed layout, about four
minutes, on commit 57b0cfa and then on the work tree that became the next
commit, with four or six flow threads.

1 Full leaves
=============

The tree builder fills a leaf up to the sink count and the span it is
given. At 60 um the leaves held 4 sinks on average. At 120 um the tree of
``clk_core`` came to 1,041 cells at the clock tree stage, against 1,565,
with the largest register clock slew at 0.22 ns there and 0.157 ns on the
routed layout at the slow corner. Global route read no overflow and
+0.233 ns of setup.

2 The grade's spare pools
=========================

The clip patch synthesized at 6.667 ns did not map onto release 1.1's
pools::

    spare map: no free nor3_1 for u_regs.clip_eco_139 in regs_rdata or the general pool

The pools were derived again from the grade's own patch on the routed
layout (``scripts/spare_map.py derive``), raised by 15% and at least by two.
On them the change needed 257 spares, 7 over the 250 allowed::

    spare map: 257 spares used (buffer 21, logic 212, register 9, repeater 15), 86 dead gates tied

The grade's patch holds nine nor2b cells (four at 7.5 ns), two a21o and two
and2, each of which the x1 set builds from two spares. With nor2b_1, and2_1
and a21o_1 as spare types of the grade (``SPARE_DIRECT_TYPES``), and the
pools derived again with them, the change took 244::

    spare map: 244 spares used (buffer 21, logic 199, register 9, repeater 15), 86 dead gates tied
    spare map: by type a21o_1:2 a21oi_1:8 a221oi_1:3 a22oi_1:18 and2_1:2 buf_4:36 inv_1:33 ...

``spare_map.py`` had named the output pin Y for every logic type, and the
first metal change on the new types stopped on the and2 and a21o cells,
whose output is X (``invalid command name "NULL"`` at the join). The map of
output pins now gives X for those types.

3 Sizing down
=============

With the grade's pools the base routed at 53.53% (656,882 um2), 0.22
points under the edge, with +0.286 ns of setup by the flow's extraction.
It was signed off as it stood (SIGNOFF PASS, 29 checks, setup +0.268 ns,
hold +0.063 ns), but the spread of repair area between runs, 0.1 to 0.3
points, could take it over. The repair after the tree now sizes down cells
on paths with slack to spare, and keeps a setup margin on every path. Three
margins were run:

=================  ===============  ================  ================
Margin kept        Routed area      Utilization       Setup, flow
=================  ===============  ================  ================
no sizing down     656,882 um2      53.53%            +0.286 ns
0.2 ns             656,929 um2      53.54%            +0.293 ns
0.1 ns             654,951 um2      53.37%            +0.232 ns
0                  653,215 um2      53.23%            +0.154 ns
=================  ===============  ================  ================

At 0.2 ns the repair found nothing to give. The grade keeps 0.1 ns, which
takes the layout 0.38 points under the edge for 0.05 ns of setup. The
share of paths given to the repair (25, 50 or 100%) made no difference, as
its help says.

4 Reset trees kept as built
===========================

The recovery path of that layout ran through fifteen cells from the reset
synchronizer to a spare flop's clear pin, +1.89 ns at the slow corner::

    rebuffer6131_reset_3_0/X (sg13g2_buf_16)
    load_slew8748/X (sg13g2_buf_8) ... load_slew8752/X (sg13g2_buf_2)
    rebuffer6131_reset_2_4/X (sg13g2_buf_8)
    fanout8763/X (sg13g2_buf_4) ... load_slew8878/X (sg13g2_buf_2)
    rebuffer6131_reset_1_36/X (sg13g2_buf_1)
    fanout8811/X (sg13g2_buf_1)
    rebuffer6131_reset_0_191/X (sg13g2_buf_2)
    fanout8848/X (sg13g2_buf_1)

The repair that followed the planned trees had strung repeaters and fanout
buffers on their nets, and the sizing down after the tree had shrunk their
buffers, since only the nets were kept from repair. The planned trees are
now left as built, and their buffers are kept from repair too. The top
buffer stands beside the synchronizer's output, so that it drives the long
wires, and the leaves are buf_1, which recovery leaves room for. Each reset
port keeps its buffer, which the electrical check asks for and which the
first try took out with the tree (``port_buffers: 2 ports meet logic with no
buffer``). The recovery path is then four buffers deep::

    rebuffer6266_reset_3_0/X (sg13g2_buf_16)    0.19 ns
    rebuffer6266_reset_2_3/X (sg13g2_buf_8)     0.52 ns
    rebuffer6266_reset_1_23/X (sg13g2_buf_4)    0.39 ns
    rebuffer6266_reset_0_121/X (sg13g2_buf_1)   1.01 ns
    slack (MET) 2.87 ns

5 The corner of bank 3 and the ingress
======================================

The changed trees moved cells, and global route read one track over in the
channel between banks 2 and 3 again, at the same gcell as in run r21 (the
vertical tracks at bank 3's corner, capacity 12, usage 13). The nets there
were the banks' read data on their way to the select, south of bank 3, and
the scan enable and write data buffers that repair had put just outside the
mouth. A cell-free end inside the channel only moved the crowding into the
channel (horizontal, capacity 19, usage 20). A band in front of each mouth
kept free of cells for the whole flow, 36 um deep, left no overflow at all
but cost 11,500 um2 of repair for the wires around it (54.1%). A strip of
12 um kept free of cells in front of each mouth, with the band at 30% for
the placer as before, left no overflow anywhere at global route and cost
nothing measurable.

On that layout the changed revision's full global route read two tracks
over beside the ingress's write data register, where the grade's flag pool
is larger than release 1.1's, against none in the base. The ingress region
is placed at 42% in this grade, against 45%, and both revisions then read
the same.

6 Budget and what was left
==========================

The routed layouts are given in the following table. The last column is the
grade's layout with every change of this run, which run r23 signed off.

=====================  =============  =============  =============
Item (um2)             Run r17        Trial, r20     This run
=====================  =============  =============  =============
Logic and repair       616,159        631,059        616,723
Clock tree             25,233         25,050         19,323
Reset trees            in repair      in repair      3,344
Hold cells             4,309          5,690          2,250
Port buffers           1,520          1,455          1,522
Spares and ties        5,759          5,759          5,913
Routed                 652,981        669,013        649,076
Free area              53.21%         54.52%         52.90%
=====================  =============  =============  =============

The placed logic grows by 1.031 from placement to routing in this grade
(623,818 um2 placed, 643,163 um2 routed), which the floorplan check now
uses for it, against 1.048 in run r17.

The change on this layout used 237 spares (14 buffers, 199 logic cells, 9
flops and 15 repeaters) and kept its changed paths' setup at +0.832 ns.

A global route of the routed layout, the measurement that compares the
revisions, reads 19 tracks over in both revisions: 17 on gcell edges in
front of the mouth of the channel between banks 2 and 3, outside the
channel, and 2 at bank 3's corner on the channel's edge. The global route
of the flow reads none there, and the detailed route closes them (no DRC
violation). The mouth of that channel is the block's most crowded place in
both grades: the read data of banks 0 to 3 turn south there toward the
select.
