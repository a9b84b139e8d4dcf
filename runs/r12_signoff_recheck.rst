.. ============================================================================
.. r12_signoff_recheck.rst - sign-off repeated with the new own checks
.. ============================================================================

====================================================
r12: Sign-off repeated, strict antennas, late change
====================================================

``make signoff`` was run again on commit 0fc3201, with sign-off command
version 1.6d, after two checks of the project's own had joined it: the
antenna rules with diodes credited per metal level and the late-change
provisions report. The layout was not rebuilt, since no input of the flow
had changed since run r11, so the routed database, GDS and views are those
of run r11. The run ended with SIGNOFF PASS and exit 0 in 25 min 56 s on
eight cores. The console lines are kept in ``runs/r12_signoff_excerpt.txt``.

1 Results
=========

The figures of the sign-off command equal those of run r11, and its record
check compared all 19 recorded figures with ``runs/signoff.csv``. The
results are given in the following table.

==============================  ================================================
Check or figure                 Result
==============================  ================================================
Verdict                         SIGNOFF PASS: 30 passed; N/A frozen, rebuilt,
                                levels, faults
Setup slack, func               +0.306 ns slow, +2.089 typical, +2.601 fast
Hold slack, func and shift      +0.221 ns slow, +0.116 typical, +0.050 fast
Setup slack, shift              +6.463 ns slow
Power, IR drop                  39.38 mW; VDD 0.54%, VSS 0.43%
DRC, LVS, router, antennas      0, 10 of 10, 0, 0
Mutants                         27 of 30, 20 of 20 (survivors 13, 20, 26)
Equivalence, RTL match          proved; 334 of 15,436 points rest on 20,000
                                random cycles (the fitter's multiplier)
Scan shift, reset simulation    0 mismatches; no unknown output
Clock and target checks         9 of 9 targets
Late-change provisions          write data 6.093 ns, 2 levels; ingress
                                region 40.4%; ingress leaves at most 6
Strict antenna rules            31 rule groups, 0 items (7 min)
==============================  ================================================

The number of RTL points left to random cycles moves from run to run (322
in run r11), because the sign-off command samples them.

2 Strict antenna rules
======================

The kit's antenna deck excuses a gate whenever a diode is anywhere on its
net, and the sign-off command reads the SRAMs as black boxes, so a net into
an SRAM input could be charged on the lower metals with no discharge path
and still pass. ``make antenna-strict`` rewrites the kit's deck at run time
so that a diode counts only from the metal level that reaches it and runs
it on the merged GDS, in which the SRAM layouts are present (1,048,672
Activ and 844,904 GatPoly shapes in the macro). It found no item in any of
the 31 rule groups. Its self-test, a gate with a Metal1 antenna of 770
times its area whose diode is joined only on Metal2, fails under the
rewritten deck and passes under the kit's.

3 Surviving mutants
===================

The three survivors were worked through against the RTL, and a test was
sought for each. None can be made visible at the ports, so no test was
added. The reasons are as follows.

- Survivor 13 (``sel_3_q`` is not reset) differs only from the assertion
  of a core reset to the next clock edge, where it takes ``sel_2_q``, which
  the reset has cleared. The reset synchronizer holds the internal reset
  for at least two edges. The only reader, each lane's input register, is
  behind a clock gate that the reset closes. With test mode or scan enable
  open, a reset pulse between two edges can let one stale word into a
  lane, but the next pass's first sample clears the sums and results are
  read only at the result strobe.
- Survivor 20 (bit 14 of ``freq2_q`` lost while the fitter idles) changes
  the register only in the idle state. The only exit from idle loads all of
  ``freq2_q`` from the seed, and no output or request reads it while idle.
- Survivor 26 (``div_busy`` left out of ``run_done``) would matter only if
  the divider were busy with no microprogram running. Every divide of the
  microprogram (instructions 9, 33, 71 and 86) is followed by a wait for the
  divider before its segment ends (38, 80 and 89), so a run always ends
  with the divider idle.

As supporting evidence only, a scratch lockstep comparison, which is not
kept in the repository, ran an unchanged and a mutated copy of the RTL side
by side from the ten testbench runs and from extra runs with core resets at
24 phases of the clock, with test mode and with scan enable, and from all
ones. No output differed for any of the three. The first two were seen to
differ inside the design, and the third never was. The sign-off command's
own proofs gave no verdict on them within their time limit, so none of the
three is proved equivalent.

4 Not checked
=============

Metal density is not asked of the DRC deck, and no metal fill is added.
The spread of ``clk_core`` arrivals at the register pins stays at 0.86 ns
at the slow corner (section 6.7 of the specification), which timing
absorbs in both modes.
