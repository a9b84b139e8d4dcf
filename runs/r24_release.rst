.. ============================================================================
.. r24_release.rst - release 1.2 from a clean checkout, all four levels
.. ============================================================================

==============================================================
r24: Release 1.2 from a clean checkout, all four levels
==============================================================

A clean clone of commit 39e86db ran ``make signoff SIGNOFF_FLAGS=--release``
with sign-off command 1.6d and twelve sign-off cores. It rebuilt both grades
from the RTL, the 133 MHz grade first, made each grade's clip-marking
revision in metal on that grade's spares, and gave SIGNOFF PASS with the
release bars for all four levels, with every own check passing and the make
exiting 0, in 45 minutes. The console lines are kept in
``runs/r24_release_excerpt.txt``.

The verdicts are given in the following table.

======================  =====================================================  ===========
Level                   Verdict                                                Record
======================  =====================================================  ===========
``maglic_prf``          SIGNOFF PASS, 29 passed; lock, frozen, rebuilt,        19 of 19
                        levels and faults not applicable
``maglic_prf_eco``      SIGNOFF PASS, 30 passed; lock, rebuilt, levels and     21 of 21
                        faults not applicable
``maglic_prf_150``      SIGNOFF PASS, 29 passed; the same as the base          19 of 19
``maglic_prf_150_eco``  SIGNOFF PASS, 30 passed; the same as the clip level    21 of 21
======================  =====================================================  ===========

Every recorded figure matched ``runs/signoff.csv`` (runs r17, r18 and r23).
The routed DEF of each base came out equal byte for byte to that of the
run that recorded it, so the figures of runs r17, r18 and r23 stand for the
release. The own checks of each grade passed: the supply points, scan shift
through all eight chains, the reset simulation on the RTL and the netlist,
the clock report at three corners, the target check (9 targets for each
base, 11 for each revision), the late-change report, the grid of each
revision against its base's, and the layers of each revision against its
base's (Metal1 to Metal5 and Via1 to Via4 alone differ).

The lock check is not applicable in a clone without the locked folder
beside it, as in run r19; it passes in the working repository. Metal
density and fill were not checked.
