.. ============================================================================
.. r47_release.rst - release 1.5.3 from a clean checkout with the release bars
.. ============================================================================

===============================================================
r47: Release 1.5.3 from a clean checkout with the release bars
===============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 FLOW_THREADS=8``
ran in a clean checkout of commit bc6a4d6 and took 84 minutes 1 second on
an otherwise idle machine, with exit status 0. It rebuilt all six levels
from the RTL and gave SIGNOFF PASS for each with the release bars: the
three bases with 29 checks passed and the three clip-marking revisions
with 30. The record check compared every recorded figure (run r46 for the
two grades, run r43 for the derivative) and passed on each level, and the
mutation check caught 26 of 30 and 20 of 20 on each, with mutant 9 proved
equivalent.

The routed DEFs are given in the following table. The grades' equal the
layouts that run r46 signed off and recorded, and the derivative's equal
run r43's and run r44's, byte for byte.

========================  =====================  ==============
Level                     Routed DEF, SHA-256    Equal to
========================  =====================  ==============
``maglic_prf``            d18db437...37672       r46
``maglic_prf_eco``        8d4d66e4...f8095       r46
``maglic_prf_150``        cb64a0cb...974ab       r46
``maglic_prf_150_eco``    ea6900f6...e3192       r46
``maglic_prf_rect``       8fdce342...a4733       r43, r44
``maglic_prf_rect_eco``   657e9b2b...6aec5       r43, r44
========================  =====================  ==============

Every check of the project's own passed on every level: the target check
(VSS drop 0.47% at 133 MHz and 0.35% at 150 MHz, utilization 52.4% and
53.3%), scan shift, the four-state reset simulation, the clock,
late-change and path reports, the correlation with the sign-off command,
the grid and layer comparisons of each change and the proofs of the
changed netlists. ``signoff/pending`` is empty. The lock check is not
applicable in a clone and passes in the working repository.

The console lines are in ``runs/r47_release_excerpt.txt``.
