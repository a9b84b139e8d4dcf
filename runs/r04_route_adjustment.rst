.. ============================================================================
.. r04_route_adjustment.rst - global route capacity beside the west column
.. ============================================================================

==========================================
r04: Route capacity beside the west column
==========================================

Global routing of the full RTL overflowed on vertical edges just east of
the west bank column, between the mouths of its channels and the select at
the inner corner. Some 260 read, address and write nets run south there.

Cause
=====

The capacity reductions were set to 0.65 on Metal2 and 0.5 on Metal3,
values that speed up detailed routing on open logic. Beside the column they
left too few vertical tracks for the bank buses, which the router keeps
close to the column edge.

Fix
===

The reductions were lowered step by step as the die shrank with the RTL:
to 0.5 on Metal2 and 0.4 on Metal3 (0.15 above), then to 0.4 on Metal2,
and on the smaller die of r08 to 0.3 on Metal2 and Metal3 and 0.1 above.
The columns of one placement are side by side.

========================  ===========  ===========  ===========  ===========  ===========
Metal2 / Metal3 / above   0.65/0.5     0.5/0.4      0.4/0.4      0.4/0.4      0.3/0.3/0.1
                          /0.15        /0.15        /0.15        /0.15
Placement                 r04          r04          snapshot     r08          r08
========================  ===========  ===========  ===========  ===========  ===========
Overflow                  308          13           0            150          0
Crowded gcell edges       256          12           0            121          0
Overflow in channels      0            0            0            0            0
WNS at global route       -3.251 ns    -2.986 ns    -0.431 ns    +0.089 ns    +0.055 ns
========================  ===========  ===========  ===========  ===========  ===========

Every crowded edge still had free tracks beyond the reduced capacity. The
lower reductions crowd Metal2 more, which slows detailed routing; that
cost was not measured, since the flow stops at global route.

