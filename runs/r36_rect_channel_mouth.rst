.. ============================================================================
.. r36_rect_channel_mouth.rst - repair cells at the far mouth of a channel
.. ============================================================================

=====================================================================
r36: Repair cells at the far mouth of a channel
=====================================================================

The frozen trial of run r35 routed without overflow, but in four of its
five neighbouring trials global route overflowed in the channel between
banks 2 and 3. To see whether the frozen outline holds apart from that one
layout, its flow (commit 99c8f46) was run again at the frozen outline with
placement seeds 2 and 3, to sample the placer's spread; the flow's seed
stays 1. Both stopped at global route:

::

   global route: overflow 43 on 33 gcell edges, 43 in the channels; WNS -0.231 ns, TNS -1.3 ns
   global route: overflow 10 on 10 gcell edges, 9 in the channels; WNS -0.320 ns, TNS -2.7 ns

All of the overflow was horizontal at the west end of that channel, x = 400
to 550 um and y = 350 to 450 um. Of the 261 nets whose Metal3 or Metal5
guides cross x = 470 um there, about 180 belong to the pair's own wrapper
registers (read data, write data, addresses) and only about 30 are nets of
the fitter, zoom or array controller passing through. The other cells on
those nets were mostly repair and hold buffers (121 ``rebuffer``, 59
``hold`` of x1 and 15 delay cells), at a median x of 414 um: west of the
column, outside the channel's west mouth. Repair places its cells on free
rows at once; the channel's rows belong to its region and are full, and
the nearest free rows of the rectangle lie beyond the channel's open west
end. A read data net then ran from its register west to its buffer and
back east through the whole channel to the select. In the L the far end of
a channel is the die's edge, so the buffers land at the open end, toward
the select.

Fix: before each legalization, a repair cell without a region (names
``rebuffer``, ``remap``, ``load_slew``, ``hold``, ``fanout``) moves to the
centre of the cells that it connects to when that centre lies in a region,
and joins that region (``flow/join_regions.tcl``; the derivative only). With seed 1,
1,028 cells moved at placement and 97 at the tree.

The results at the frozen outline are given in the following table.

==========================  ===================  ===================  ====================
Figure                      Seed 1               Seed 2               Seed 3
==========================  ===================  ===================  ====================
Channel overflow, before    0 (the frozen        43                   9 (10 in all)
                            trial)
Overflow, after             0                    0                    1, not in a channel
Setup at placement, after   -0.174 ns            +0.426 ns            +0.484 ns
Setup at global route       -0.494 ns            -0.194 ns            -0.628 ns
Routed setup / hold fast    +0.211 / +0.051 ns   +0.565 / +0.063 ns   not routed
Routed utilization          53.18%               53.34%               -
SRAM lead, slow             0.899-0.912 ns       0.848-0.864 ns       -
==========================  ===================  ===================  ====================

The outline, pins and bank places stay as frozen. The trial of run r35 and
the first sign-off of run r37 are those of commit 99c8f46, before this fix;
the derivative's closure starts from the flow with it. Setup at placement
fell with seed 1, because moved buffers no longer stand where repair put
them; the routed repair recovered it to the margin. The lead with the
delay cell spread over 0.85 to 1.02 ns across these layouts, inside its
window but 48 ps from its lower bound at worst.
