.. ============================================================================
.. r06_equivalence.rst - equivalence proof split by unit
.. ============================================================================

====================================
r06: Equivalence proof split by unit
====================================

The first proof compared the placed netlist with a reference of the whole
RTL in one job. It ran out of its budget without an answer, as did the
same job on the synthesized netlist with the resets named.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 3011 s; no-proof no relation between the registers was found

Cause
=====

A job that pairs registers by name, which is fast, cannot be used on this
design: synthesis stores the complement of the registers that reset to 1,
because the kit's only flop with a set pin is a barred scan flop, and it
drops register bits that nothing reads (nine low product bits in the
fitter's multiplier). The free-register search over the whole flat design
with both clocks did not converge.

Fix
===

Synthesis now keeps the nine units as modules built in place, with their
RTL ports, and leaves out the rewrites that are slow to prove. The proof
runs as one job per unit module and one for the top level with the units
as boxes, each against the RTL. Two register-by-register jobs then take the
unit netlist to the flat one and the flat one to the placed one with its
scan chains. Keeping the unit borders in place cost nothing at synthesis
(the estimate still met the clock by 0.09 ns), and the slow rewrites cost
0.4% of area.

==============================  ==================  =================
Job                             Before              After
==============================  ==================  =================
Whole RTL, one job              no answer, 50 min   not run
Fitter, unit alone              14 min              9 s
All units and top level         not run             about 1 min
Flat against placed netlist     5 s                 5 s
make ci-flow                    over 50 min         1 min 48 s
==============================  ==================  =================

Glitches on clocks and resets and the clock-domain crossings are outside
these jobs, and the test-mode reset bypass is proved only with scan_en at 0.
