.. ============================================================================
.. r41_mutation_proofs.rst - mutation check at its bar under load
.. ============================================================================

================================================
r41: The mutation check at its bar under load
================================================

1 Failure
=========

A clean checkout of commit 140160c with the locked folder beside it ran
``make signoff SIGNOFF_FLAGS=--release``. Five levels gave SIGNOFF PASS, and
``maglic_prf_150`` gave SIGNOFF FAIL on the mutation check alone::

    FAIL  mutants      1 of 2 items passed, 855 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 9 (all): rtl/prf_array_ctrl.sv:299: u_array_ctrl.res_chirp is never reset
            note: survivor 12 (all): rtl/prf_clock_gate.sv:12: ... test_enable stuck at 1 at pin SCE of u_regs.u_peaks_gate.u_cell
            note: survivor 14 (all): rtl/prf_select.sv:20: u_select.sel_3_q is never reset
            note: survivor 20 (all): rtl/prf_fit.sv:1137: u_fit.freq2_q[14] stuck at 0 in 'if (seed_accept) begin'
            note: survivor 26 (all): rtl/prf_fit.sv:512: u_fit.div_busy stuck at 0 in '!div_busy'

In the same run ``maglic_prf``, on the same RTL and the same draw, gave
mutant 9 as proved equivalent, drew mutant 30 in its place and caught it,
and passed with 26 of 30. In the 150 MHz level the proof of mutant 9 left
its command file and no log. Release run r40 had passed the same levels.

2 Cause
=======

The draw over all modules holds four lasting survivors (12, 14, 20 and 26,
or 25 in the clip-marking revisions, whose patch moves the numbering), so
every level stands at 26 of 30 only if mutant 9 is proved equivalent and
replaced. That proof is the only one in the draw whose verdict depends on
the time it is given. The sign-off command proves mutant 9 by two
model-checking runs on the mutated design, each under a limit of 28 s of
processor time, as the command file beside each log shows::

    prlimit --cpu=28 --core=0 yosys-abc -c 'read_blif spread9.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    prlimit --cpu=28 --core=0 yosys-abc -c 'read_blif spread9_strict.blif; ... pdr'

and each proof that decides ends its log with::

    Verification of invariant with 27 clauses was successful.  Time =     0.01 sec
    Property proved.  Time =    14.67 sec

The undecided proofs of the four lasting survivors end in the other way
seen in every run here: the limit stops the prover, and its log is empty
(``proof12.log`` to ``proof26.log``) or holds only progress lines
(``spread14.log``). Nothing differs between the levels in RTL, bench or
draw, so whether mutant 9 is replaced depends only on whether both of its
proofs finish inside their allowance, and a release run that takes three
times an idle run's time (855 s against 264 s) leaves that to the
machine's load. The 133 MHz level's proofs finished in that run, and the
150 MHz level's did not, without a log to show how far they came.

The proofs were timed on both grades, idle and under load. The time is
the prover's own, which follows the wall clock, so it includes waiting for
a processor.

==========================================  ==========  ===============  ===============
Run (sign-off command, ``--only mutants``)  Check, s    ``spread9``, s   ``spread9_strict``, s
==========================================  ==========  ===============  ===============
``maglic_prf`` alone, 4 workers             266         10.76            14.67
``maglic_prf_150`` alone, 4 workers         264         11.19            9.94
six levels side by side, 3 workers each     462 to 476  11.56 to 19.40   12.20 to 25.43
two grades, 4 workers each, 36 busy loops   435, 436    25.43, 28.83     22.95, 23.78
``maglic_prf_150``, 90 busy loops           1,223       119.42           117.31
the same with ``patience = 3``              1,224       123.16           112.77
==========================================  ==========  ===============  ===============

Every one of these 12 checks decided mutant 9 and passed with 26 of 30,
so the stop of the release run was not reproduced. Under 90 busy loops the
prover ran over 110 s of wall clock with its processor time inside 28 s,
which shows that the limit counts processor time. A proof that needs 10 to
15 s alone is then stopped only when the load stretches its processor time
itself (shared caches, memory bandwidth and the second thread of a core),
which the release run's layout checks do more than busy loops.

3 Fix
=====

The design, the draw and the bars stay as they are. Each lasting survivor
was worked again on the current RTL, with its clock gates and the corner
model, as section 4 gives. Three cannot be shown at the ports by any
input. The fourth shows only with a scan pin raised while the fitter waits
for its divider, which the interface excludes in functional operation and
the netlists cannot run, so no test was added and the bar is still met
with no margin.

The levels' configurations take the sign-off command's setting for a large
design, ``patience = 3`` (in the settings that every level shares), which
multiplies the command's time-outs. The reason is the measured proof time:
up to 21 s of processor time under load and 77 s of the prover's own time,
against an allowance of 28 s of processor time.
The command files of the proofs read the same with and without the
setting (``--cpu=20`` and ``--cpu=28``), so its effect on this proof is not
visible in them, and the runs above could not show it, since both settings
decided mutant 9 in the same time. This is listed as open in the README.

4 Survivors on the current RTL
==============================

Each lasting survivor was worked again through the RTL as it now stands,
and a lockstep simulation ran the unchanged RTL beside each mutated copy
from the same inputs, comparing every output port at every edge of both
clocks. Per mutant it ran 24 runs of 3 ms (9.57 million core edges): cases
from ``tests/cases``, cut and overlong packets, gaps, five backpressure
patterns, the register port with accesses in the first cycle after each
reset, 4,636 resets of either or both domains at every phase in mid-packet,
mid-pass and mid-record, 942 windows of ``test_mode`` and 4,879 pulses of
``scan_en``, from random, all-ones and all-zero starts. Two copies broken on
purpose (instruction 89 without its wait for the divider, and the start-up
counter without its reset) differed in 24 of 24 runs, and an unchanged copy
in none. The scratch simulation is not kept in the repository.

- 12, the register file's PEAKS counter gate held open by its test enable:
  no run differed. With the gate closed, the load enable is low, so the
  clear is low and the difference is zero (outside the hold-off the two
  Gray words are equal), and the counter loads its own value. In test mode
  the gate is open in the design as well. No input can show it.
- 14, ``sel_3_q`` without its reset: no run differed. It differs only from
  a core reset's assertion to the first edge after release, when
  ``sel_2_q`` is still clear, and in that time each lane's clock is gated
  off, because its enable comes from registers that the reset clears. With
  the gates open in test mode a stale word can enter a lane, but the first
  sample of every pass clears the sums, and the reset ends the pass in
  flight. No input can show it.
- 20, bit 14 of ``freq2_q`` cleared while the fitter idles: no run
  differed. The array controller takes the second tone only with the
  fitter's request, which is high only in REQUEST, every other reader works
  outside IDLE, and the only way out of IDLE loads the whole register from
  the seed. No input can show it.
- 26 (25 in the revisions), ``div_busy`` left out of ``run_done``: the
  microprogram still divides at instructions 9, 33, 71 and 86 and waits for
  the divider at 38, 80 and 89, before the segment ends at 44, 81 and 89, so
  in functional operation a segment never ends with the divider busy, and
  no functional run differed. The lockstep runs found that it does show
  when ``scan_en`` or ``test_mode`` rises for one core cycle while the
  fitter waits for the divider: the instruction word's gate opens on the
  test enable, the word after the wait loads, and the mutant ends the
  segment before the quotient is written. One packet of case 0 with
  ``scan_en`` high for one cycle 1,363 to 1,366 core cycles after its last
  beat gives a different record (``5a24ffc0f9c66c83`` against
  ``5a250000fa065c83``). No test was added for it. The interface holds both
  pins low in functional operation and neither sign-off mode raises one
  without the other, the bench runs on the netlists too, where ``scan_en``
  shifts every chain, and the step would catch the mutant only in a window
  of four cycles that moves with the schedule. Its reason is therefore
  written and it stays a survivor.

The same runs showed the ingress's assertion on its bank state firing under
``scan_en`` or ``test_mode`` with traffic (116 times in 18 runs), and never
in functional runs. Packets are not specified in either test mode.

5 After the fix
===============

After the fix, the mutation check ran twice on each of the six levels,
all twelve side by side with three workers each and beside the three
grades' layout and sign-off runs of run r43, a load over 40 on 15 cores.
Each took 1,189 to 1,291 s, more than the failing release run's 855 s.

==========================  ==============  ==============  ================  ==============
Level                       First run       Second run      Mutant 9's        Still
                                                            proofs, s         undecided
==========================  ==============  ==============  ================  ==============
``maglic_prf``              26 of 30, 20    26 of 30, 20    60.8, 68.2;       12, 14, 20, 26
                            of 20                           56.6, 74.0
``maglic_prf_eco``          26 of 30, 20    26 of 30, 20    43.8, 51.6;       12, 14, 20, 25
                            of 20                           42.7, 49.1
``maglic_prf_150``          26 of 30, 20    26 of 30, 20    60.5, 66.7;       12, 14, 20, 26
                            of 20                           60.7, 76.6
``maglic_prf_150_eco``      26 of 30, 20    26 of 30, 20    41.4, 53.3;       12, 14, 20, 25
                            of 20                           36.1, 43.8
``maglic_prf_rect``         26 of 30, 20    26 of 30, 20    53.4, 71.7;       12, 14, 20, 26
                            of 20                           60.0, 69.4
``maglic_prf_rect_eco``     26 of 30, 20    26 of 30, 20    41.9, 48.2;       12, 14, 20, 25
                            of 20                           42.2, 47.3
==========================  ==============  ==============  ================  ==============

Every run proved mutant 9 equivalent, and the proofs of the other
survivors stayed undecided. A sampler read the processor time of every
proof of mutant 9 once a second from the operating system: the 24 proofs
used 13 to 21 s of processor time against the limit of 28 s, while an idle
proof uses 10 to 15 s. The load thus took them to three quarters of the
limit, and a heavier or more memory-bound load can pass it. The bar is
still met with no margin, so a release run can fail in this way again
until the command's limit on this proof grows.

6 Not checked
=============

The release run's own load was not reproduced, and no run here left a proof
with a command file and no log. The processor time of the proofs was not
measured apart from the prover's time, since the sign-off command removes
the mutated designs at the end of each check.
