..
   ============================================================================
   integration.rst - notes for placing the peak refiner in the chip
   ============================================================================

============================
Maglic-PRF Integration Notes
============================

Maglic-PRF is delivered as one hard block, ``maglic_prf``, with an L-shaped
outline. The CFAR block of the detection processor sits in the notch of the L,
and its gather unit feeds the snapshot stream across the notch's inner edges.
The target records leave on the west edge toward the processor's interconnect,
and the host reaches the registers on the south edge. The ports and protocols
are specified in *Maglic-PRF Interface*, and the design in *Maglic-PRF Range
Peak Refiner Specification*.

1 Outline and notch
===================

The outline is a square of side S with its northeast quadrant removed. S is
1,498.56 um, and S and the pins are frozen at RTL freeze (*Maglic-PRF Range
Peak Refiner Specification*, section 7.6). With the origin at the southwest
corner, the corners of the outline are given in the following table.

======  ==========  ==========
Corner  x (um)      y (um)
======  ==========  ==========
1       0           0
2       1,498.56    0
3       1,498.56    749.28
4       749.28      749.28
5       749.28      1,498.56
6       0           1,498.56
======  ==========  ==========

The notch, from corner 4 to the northeast corner of the bounding square,
belongs to the chip. The block places no cell, wire, pin or supply shape in it
on any layer, and the LEF abstract leaves it free of obstructions. All shapes
of the block stay inside the L.

2 Pins
======

Each interface has its own edge. The pins by edge are given in the following
table, with their current positions. Pins are on Metal3 on the edges that run
north to south and on Metal4 on the edges that run east to west.

==================  ==================================  ====  ============  =============================
Edge                Pins of                             Pins  Budget        Position
==================  ==================================  ====  ============  =============================
Notch inner edges   snapshot stream (``snap_*``)        35    3.0 ns        20 to 190 um from corner 4,
                                                                            10 um apart, on both edges
West                target stream (``tgt_*``)           67    3.75 ns       y from 59 to 312 um
South               register port (``reg_*``),          78    9.0 ns        x from 68 to 363 um
                    ``clk_reg``, ``rst_reg_n``
South               ``clk_core``                        1     none          x = 374.88 um
South               ``rst_core_n``, test (``scan_*``,   19    40% of the    x from 383 to 452 um
                    ``test_mode``)                            period
==================  ==================================  ====  ============  =============================

The snapshot pins lie close to the notch's inner corner (corner 4) because
the gather unit abuts the notch. The other pins are 3.84 um apart. The target
budget of 3.75 ns allows for a route across the die. ``clk_core`` enters at
the middle of the southwest quadrant's south edge. The budgets are external
delays counted from the mean clock arrival at the block's port registers, and
the clock and reset pins carry none. The exact pin positions are in the LEF
abstract.

3 Power
=======

The block has one supply, VDD at 1.2 V nominal, and ground VSS. Both the
standard cells and the SRAMs (``VDD!`` and ``VDDARRAY!``) run from VDD. The
supply pins are the block's vertical TopMetal1 stripes, 2.2 um wide, with the
stripes of each net repeated every 151.2 um across the L. The block uses no
TopMetal2 and routes its signals on Metal1 to Metal5 only, so the chip may
route over it on TopMetal2 alone.

The block assumes that the chip feeds it from a TopMetal2 grid through TopVia2
wherever a TopMetal2 stripe crosses a TopMetal1 stripe of the same net, and
nowhere else. The grid that the block was signed off with is given in the
following table, with the origin at the southwest corner of the outline.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Layer and direction         TopMetal2, stripes running east to west
Width                       10 um
Pitch of each net           100.8 um
First VDD stripe            y = 25.2 um (centre)
First VSS stripe            y = 75.6 um (centre), 50.4 um from VDD
Feed points                 115 on VDD and 110 on VSS, every crossing with a
                            TopMetal1 stripe of the same net
==========================  ====================================================

The block's static IR drop at the workload's power, fed at those points only,
is within 3% of the supply per rail, and its grid is designed for less than
1.5%. A chip grid with a finer pitch, or with more crossings, lowers it. The
chip's TopMetal2 grid and pads add their own drop in front of the crossings.
Where the chip allows 3% from the pads to the cells, the chip may spend 3%
minus the block's signed-off figure on its own grid. The drops of both
revisions of each grade are given in the following table.

=====================  ==========  ==========  ==========  ====================
Grade and revision     Power       VDD drop    VSS drop    Run
=====================  ==========  ==========  ==========  ====================
133 MHz, base          34.07 mW    0.34%       0.47%       r46
133 MHz, clip marking  34.15 mW    0.34%       0.47%       r46
150 MHz, base          35.34 mW    0.35%       0.35%       r46
150 MHz, clip marking  35.40 mW    0.35%       0.35%       r46
=====================  ==========  ==========  ==========  ====================

The chip may therefore spend up to 2.53% on its own grid in front of the
133 MHz grade and 2.65% in front of the 150 MHz grade. Release 1.3 gates the
clocks of the idle register groups, and the workload power of release 1.4
is 14% (133 MHz) and 16% (150 MHz) under release 1.2's 39.41 and 42.49 mW.

4 Clocks and resets
===================

4.1 Clocks
----------

The clock requirements are given in the following table.

============  ==================  =========  ===============================
Pin           ``func``            ``shift``  Setup uncertainty, with jitter
============  ==================  =========  ===============================
``clk_core``  133.3 MHz, or 150   25 MHz     0.22 ns
              MHz in the 150 MHz
              grade
``clk_reg``   50 MHz              25 MHz     0.60 ns
============  ==================  =========  ===============================

The two clocks are asynchronous, and the block synchronizes every signal
between them, so no phase relation is needed. The register port is timed on
``clk_reg`` at the block's pin. If the chip's register bus runs on a divided
clock, that clock, or its phase, must be the one delivered to ``clk_reg``. The
clock insertion delay of each clock at each corner is given in the Liberty
views and must be balanced by the chip's tree toward the gather unit, the
interconnect and the host. In run r46, on the parasitics of section 6,
the mean insertion delay of ``clk_core`` at its registers is 1.77, 1.11
and 0.74 ns at the slow, typical and fast corners, and that of ``clk_reg``
0.86, 0.54 and 0.36 ns. The 150 MHz grade's tree gives 1.64, 1.03 and 0.68
ns for ``clk_core`` and 0.76, 0.48 and 0.32 ns for ``clk_reg``. The register port's clock gates of
release 1.3 add about 0.3 ns to ``clk_reg`` against release 1.2.

4.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released inside the block through a two-stage synchronizer
on its own clock, so it needs no timing relation to the clocks. Both clocks
must run for a reset to end. Either reset can be asserted alone, at any time
and for any time above the minimum pulse width in the Liberty views. A core
reset drops every peak in the block, and a register reset returns the
registers to their reset values while the core runs on.

A core reset while a peak's records are being sent cuts the target packet
without ``tgt_tlast``. A record that is presented but not yet accepted is
withdrawn, and ``tgt_tvalid`` falls without a transfer, which AXI4-Stream does
not otherwise allow. The interconnect must tolerate both, either by closing an
open packet when the next record has target index 0 or a new peak tag, or by
being reset together with the core. After a core reset the gather unit must
start again with a descriptor. The full behaviour is given in *Maglic-PRF
Interface*, section 7.

5 Test
======

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
0 to 6 carry the ``clk_core`` flops and chain 7 the ``clk_reg`` flops. The
chain lengths are reported with each netlist. In the layouts of runs r17 and r26 chains
0 to 2 hold 642 flops, chains 3 to 6 hold 641 and chain 7 holds 250, the
spare flops included. The test pins are used as given
in the following table.

================  ==========  ==============  ==============
Pin               ``func``    Shift           Capture
================  ==========  ==============  ==============
``scan_en``       0           1               0
``test_mode``     0           1               1
``rst_core_n``    functional  1               1
``rst_reg_n``     functional  1               1
Both clocks       functional  25 MHz          25 MHz
================  ==========  ==============  ==============

With ``test_mode`` at 1, every clock gate is open and each reset synchronizer
passes its reset pin straight through. The tester drives and strobes the scan
pins at 40% of the 40 ns shift period. The SRAM BIST inputs are tied off
inside the block and have no access from the chip.

6 Revisions and hand-off views
==============================

The block is delivered in two revisions in the same outline and pins. The
base revision writes every sample to its bank as received and sends 0 in
record bit 6. The changed revision (clip marking) stores every sample with I
or Q at either 16-bit full-scale value as zero and sets record bit 6 in every
record of a peak that had such a sample. The record formats of the two
revisions are given in the following table. All other fields, the packet
format, the registers and the timing at the ports are the same.

=====  ===========  ================================  ================================
Bits   Field        Base revision                     Clip marking
=====  ===========  ================================  ================================
63:7   as in the    same                              same, computed over the zeroed
       interface                                      snapshot
6      clip         always 0                          1 when a sample of the peak was
                                                      clipped
5:0    as in the    same                              same
       interface
=====  ===========  ================================  ================================

The chip tells the revisions apart by the ID register at address 0x00, which
reads 0x5052_4601 in the base revision and 0x5052_4602 with clip marking.
Software that does not know the changed revision can ignore bit 6, which is
0 in every record of a peak without a clipped sample.

The changed revision is made on the base's routed database in metal and
vias alone, from spare cells that the base carries (*Maglic-PRF Range Peak
Refiner Specification*, sections 9.3 and 9.4). Every cell, its place and orientation,
the fill, the clock tree, the grid, the macros and the pins are the base's.
The two revisions therefore share every base layer, and the choice between
them is made at the metal masks, which can follow the base layers once the
record format is approved. The layers of the block's GDS are given in the
following table, as compared between the two revisions of runs r18 and r26
(``make layer-diff``).

=====================================  =========================================
Layers                                 Between the revisions
=====================================  =========================================
NWell, Activ, GatPoly, pSD, Cont and   shared (cells and fill are the base's)
the other layers of the cells and
macros
Metal1, Via1, Metal2, Via2, Metal3,    differ (wires of the rerouted nets)
Via3, Metal4, Via4, Metal5
TopVia1, TopMetal1                     shared (supply grid)
TopVia2, TopMetal2                     not drawn by the block (the chip's)
=====================================  =========================================

Metal1 differs only by wires and vias, since the cells' own Metal1 is
unchanged. A later fix can use the spares that the change leaves free, which
are listed by pool and type with the changed revision's netlist
(``spares_free.txt``), and the general pool's sites, about 250 um apart over
the logic.

The views delivered for each revision are given
in the following table. ``make views`` builds those of the base revision under
``build/maglic_prf/`` and ``make eco-views`` those of the changed revision
under ``build/maglic_prf_eco/``, in the same folders.

=================  =============================================================
View               Contents
=================  =============================================================
Database           routed layout (DEF and database), the start of any later
                   change
GDS                full layout, with the standard cell and SRAM layouts merged
LEF                abstract with the L outline, pins, obstructions and the
                   TopMetal1 supply pins
Liberty            timing model at slow_1p08V_125C, typ_1p20V_25C and
                   fast_1p32V_m40C, each written in a session of its own
Netlist            Verilog netlist with the scan chains stitched
SPEF               parasitics for each corner, from one extraction at nominal,
                   with the corner's capacitance factor in the unit line
SDC                constraints for each mode (``func`` and ``shift``)
=================  =============================================================

The chains are the same in both revisions (section 5): the clip flags and
the record bit's flop are spare flops that the chains already pass.

The SPEF and Liberty views of release 1.4 carry the sign-off's parasitic
model at each corner: capacitance at 1.12 of nominal at the slow corner and
0.88 at the fast corner, resistance unscaled (*Maglic-PRF Range Peak
Refiner Specification*, section 12.1). The slow and fast SPEF and Liberty
views of releases 1.0 to 1.3 carry nominal capacitance, with resistance
scaled by 1.11 and 0.89, and must not be used: their slow timing is
optimistic (on release 1.3's 133 MHz base the worst setup read +0.390 ns
in them and +0.150 ns at sign-off) and their fast timing pessimistic.
The corrected views agree with the sign-off command within 2 ps of worst
setup and hold on every level since release 1.4 (run r31). The figures of
release 1.5.3 at sign-off are given in the following table (run r46).

=====================  ===============  ===============  ===============
Level                  Setup, slow      Hold, slow       Hold, fast
=====================  ===============  ===============  ===============
133 MHz, base          +0.297 ns        +0.086 ns        +0.050 ns
133 MHz, clip marking  +0.297 ns        +0.085 ns        +0.052 ns
150 MHz, base          +0.231 ns        +0.128 ns        +0.052 ns
150 MHz, clip marking  +0.229 ns        +0.128 ns        +0.052 ns
=====================  ===============  ===============  ===============

7 Speed grades
==============

The block is delivered in two speed grades, 133 MHz and 150 MHz, from the
same RTL in the same outline, pins, rows, bank places, grid and supply feed
points, each in both revisions. A chip places either grade in the same
place and feeds it the same way. The grades differ in their core period,
their timing views and their layout inside the outline. The views of each
grade and revision are built in folders of their own, as given in the
following table, with the same file names in each.

================  ===================================  ===================================
Revision          133 MHz grade                        150 MHz grade
================  ===================================  ===================================
Base              ``make views``, under                ``make GRADE=150 views``, under
                  ``build/maglic_prf/``                ``build/maglic_prf_150/``
Clip marking      ``make eco-views``, under            ``make GRADE=150 eco-views``, under
                  ``build/maglic_prf_eco/``            ``build/maglic_prf_150_eco/``
================  ===================================  ===================================

The LEF abstracts of the two grades have the same outline, pins and supply
pins, so the chip's floorplan does not change between them. The Liberty
views, the SPEF, the netlists and the GDS belong to one grade and revision
each, and so does the SDC: the 150 MHz grade's ``func`` constraints define
``clk_core`` at 6.667 ns and bound the crossings to 6.667 ns in both modes.
The scan chains have the same lengths in both grades (642, 641 and 250
flops, the spare flops included), and the test pins are used as in
section 5.

8 Metal fill and density
========================

Metal fill and the density rules belong to the chip. The kit's density
deck holds TopMetal2, which the chip owns, to a global density of at least
25%, and the block draws no TopMetal2, so the block cannot pass that deck on
its own. The block draws no fill shapes on any layer. The chip's fill plan
can start from the block's drawn density per layer over its L outline of
1,684,262 um\ :sup:`2`, SRAMs included, measured on the merged GDS of each
base revision (``make layer-density``, on the layouts of run r26), as given in the following table.

==========  ===============  ===============
Layer       133 MHz grade    150 MHz grade
==========  ===============  ===============
Activ       34.7%            34.6%
GatPoly     22.3%            22.0%
Metal1      29.5%            29.7%
Metal2      16.6%            16.5%
Metal3      19.6%            19.1%
Metal4      19.8%            19.6%
Metal5      10.7%            10.2%
TopMetal1   2.9%             2.9%
TopMetal2   0.0%             0.0%
==========  ===============  ===============

The clip-marking revisions differ from their bases on Metal1 to Metal5 and
their vias alone, by the wires of the change, and their density is the
base's to within 0.1 points on each layer.

9 Derivative in a rectangular outline
=====================================

The short-range sensor chip takes the block without the CFAR block, as
``maglic_prf_rect`` (base) and ``maglic_prf_rect_eco`` (clip marking), in a
slot of a row of blocks 900 um high. It is the 133 MHz grade's netlist,
function, clocks, budgets and registers in a rectangular outline, and its
ports, protocols, modes, resets, scan chains and revisions are those of
sections 2 to 6. Both levels are signed off in release 1.5 (*Maglic-PRF
Range Peak Refiner Specification*, section 13).

9.1 Outline and pins
--------------------

The outline is the rectangle from (0, 0) to (1,853.76, 899.64) um, 1.6677
mm\ :sup:`2`. The gatherer abuts its east edge and the target interconnect
leaves from its west edge. The pins by edge are given in the following
table, with the origin at the southwest corner.

=======  ==================================  ====  ============  ===============================
Edge     Pins of                             Pins  Budget        Position
=======  ==================================  ====  ============  ===============================
East     snapshot stream (``snap_*``)        35    3.0 ns        y from 279.72 to 619.92 um,
                                                                 10 um apart, Metal3
West     target stream (``tgt_*``)           67    3.75 ns       y from 7.56 to 261.24 um,
                                                                 Metal3
South    register port (``reg_*``),          78    9.0 ns        x from 63.36 to 359.04 um,
         ``clk_reg``, ``rst_reg_n``                              Metal4
South    ``clk_core``                        1     none          x = 1,104.96 um, Metal4
South    ``rst_core_n``, test (``scan_*``,   19    40% of the    x from 1,112.64 to 1,181.76 um,
         ``test_mode``)                            period        Metal4
=======  ==================================  ====  ============  ===============================

Pins other than the snapshot stream's are 3.84 um apart, each 0.3 by 1.0
um, as on the L. The block routes its signals on Metal1 to Metal5 and draws
no TopMetal2, so the chip may route over it on TopMetal2 alone. Both
revisions have the same outline, pins, grid and base layers.

9.2 Power
---------

The supply pins are the block's vertical TopMetal1 stripes, 2.2 um wide,
with the stripes of each net every 151.2 um. The block assumes that the
second chip's TopMetal2 grid has the first chip's width, pitch and offsets
from the block's origin (section 3): stripes east to west, 10 um wide,
each net every 100.8 um, VDD from y = 25.2 um and VSS from y = 75.6 um.
The block is then fed through TopVia2 at the 112 crossings on VDD and 117
on VSS, and its static drop is judged with those feed points only
(``signoff/maglic_prf_rect_supply.toml``). A chip grid with other offsets
moves the feed points and needs the drop judged again. The drops of both
revisions at the workload's power are given in the following table.

=====================  ==========  ==========  ==========  ======
Revision               Power       VDD drop    VSS drop    Run
=====================  ==========  ==========  ==========  ======
Base                   31.80 mW    0.16%       0.29%       r39
Clip marking           31.88 mW    0.16%       0.29%       r39
=====================  ==========  ==========  ==========  ======

Where the chip allows 3% from the pads to the cells, the chip may spend
2.71% on its own grid in front of the derivative.

9.3 Clocks
----------

The clock requirements are those of section 4.1 at 133 MHz. The mean
insertion delay at the registers of the base revision is given in the
following table (run r39), and the chip's tree must balance it toward the
gatherer, the interconnect and the host. The Liberty views carry it at
each corner.

============  ==========  ==========  ==========
Clock         Slow        Typical     Fast
============  ==========  ==========  ==========
``clk_core``  1.40 ns     0.89 ns     0.60 ns
``clk_reg``   0.87 ns     0.55 ns     0.37 ns
============  ==========  ==========  ==========

The derivative's ``clk_core`` tree is about 0.27 ns shallower at slow than
the L's 133 MHz grade (1.67 ns), because its tree is built around the
regions (specification, section 13.8). The banks' SRAM clock branch runs
from the port, so the macros lead the mean register arrival by 0.928 to
0.942 ns at slow (0.80 to 1.20 ns allowed), 0.59 to 0.60 ns at typical and
0.40 ns at fast, with at most 0.127 ns of slew at the macro pins. The
spread of the ``clk_core`` registers is 0.33 ns, and the port registers lie
within 0.123 ns of their mean at slow.

9.4 Hand-off views
------------------

``make views GRADE=rect`` and ``make eco-views GRADE=rect`` write the
views of section 6 for each revision under ``build/maglic_prf_rect/`` and
``build/maglic_prf_rect_eco/``: the routed database, GDS, netlist, LEF
abstract with the rectangular outline, Liberty at the slow, typical and
fast corners, each written in a session of its own, SPEF at each corner
and SDC for ``func`` and ``shift``. The SPEF and Liberty views carry the
sign-off's parasitic model, capacitance at 1.12 of nominal at the slow
corner and 0.88 at the fast corner with resistance unscaled, as release
1.4's views of the L. Their timing agrees with the sign-off command's, as
given in the following table (run r39).

=============  ==============  ==============  ==============  ====================
Revision       Setup, slow     Hold, slow      Hold, fast      Flow less sign-off,
                                                               worst
=============  ==============  ==============  ==============  ====================
Base           +0.440 ns       +0.219 ns       +0.052 ns       1.2, 2.8, 0.1 ps
Clip marking   +0.441 ns       +0.215 ns       +0.052 ns       1.3, 1.1, 1.8 ps
=============  ==============  ==============  ==============  ====================

9.5 Drawn density
-----------------

As for the L (section 8), fill and the density rules belong to the chip,
and the block draws no fill and no TopMetal2. The drawn density of each
layer over the outline of 1,667,717 um\ :sup:`2`, SRAMs included, is given
in the following table, measured on the merged GDS of each revision
(``make layer-density GRADE=rect``, run r39).

==========  ===============  ===============
Layer       Base             Clip marking
==========  ===============  ===============
Activ       34.6%            34.6%
GatPoly     22.1%            22.1%
Metal1      29.7%            29.7%
Metal2      15.7%            15.8%
Metal3      19.5%            19.5%
Metal4      16.1%            16.2%
Metal5      10.6%            10.8%
TopMetal1   3.0%             3.0%
TopMetal2   0.0%             0.0%
==========  ===============  ===============
