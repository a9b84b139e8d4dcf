..
   ============================================================================
   design_review.rst - review findings on the plan and their fixes
   ============================================================================

========================
Maglic-PRF Design Review
========================

1 Findings
==========

The implementation plan, now the specification, was checked against the
requirements by working concrete cases through it, and each fault found is
listed in the following table with its fix.

====  ==========================================  ========  ====================================  ==============================
ID    Failing case                                Severity  Fix                                   Covered by
====  ==========================================  ========  ====================================  ==============================
R1    With tgt_tready registered at the           serious   tgt_tready drives the load enable of  planned: +test=backpressure
      boundary, a ready pattern of 1, 0, 1 makes            the output register directly, with
      the master send a record twice or drop                3.5 ns inside the block.
      one, because it chooses its next output
      before it knows whether the current one
      went.

R2    The clip flag is read by bank number after  serious   A bank is freed only when its peak's  planned: +test=banks_full, and
      the bank was freed at the end of its last             last record is accepted. The bank     clipped then clean packets
      pass and taken by the next packet, so a               number drives that release, so it     into one bank in the changed
      clipped peak leaves unmarked. Synthesis               stays in the netlist.                 revision
      also removed the unread bank number.

R3    reg_req is still high in the cycle after    serious   The block ignores reg_req in the      planned: +test=registers
      reg_ack, so write A is done twice and the             cycle after reg_ack.
      host takes the second acknowledge as the
      reply to access B.

R4    With tgt_tready low for 4,000 cycles the    serious   One-peak record buffer in             planned: +test=banks_full
      next peak's result overwrites the waiting             prf_format, no new peak while a fit
      records, banks keep being freed and                   result is unclaimed, and banks freed
      snap_tready never falls.                              at record acceptance, so they fill.

R5    With a toggle handshake, a register reset   serious   All software-visible state is in      planned: +test=core_reset,
      after an odd number of writes makes the               clk_reg, each domain sees the         +test=reg_reset
      core take reset values in mid-peak, a core            other's reset state, and the
      reset after an even number leaves the core            configuration is sent again after
      on stale values, and a read of a core                 either reset and taken per peak.
      counter during a core reset waits.

R6    Lane estimates of 5,700 to 8,400 cells      serious   Lean lane budget of 5,000 cells and   planned: first synthesis,
      against 4,500 planned make the sizing rule            other units trimmed. LANES is 3, 4    logic cells per unit for each
      pick three lanes, with 4,896 cycles and               or 6 by the sizing rule, and the      lane count in the run records
      27,200 peaks per second. Five lanes add               throughput target follows LANES.
      area for no throughput.

R7    S = 1,560 um holds 32,000 cells at 53%,     serious   First estimate S = 1,615 um for       planned: utilization of the
      but the plan's own 33,500 cells come to               35,000 cells after growth. S is       first placement by the
      55.5% before scan, clock tree and                     recomputed from the measured          floorplan check
      repeaters and to about 59% after.                     synthesis area and growth before
                                                            freeze.

R8    The southwest quadrant was given 20,700     serious   Regions are allocated by area, with   planned: density by region and
      cells, 78% density, so lanes spill out and            two lanes in the quadrant and one at  select-to-lane slack after
      the broadcast grows past the planned 1.3              the inner end of each strip. The      placement
      mm.                                                   broadcast is restated at 1.9 mm
                                                            (about 1 ns).

R9    A limit written as 0, or as 3 during        moderate  Configuration latched per peak, 0     planned: +test=limits
      iteration 5, never meets an equality test,            and 9 to 15 act as 8, stop at count
      15 runs past eight iterations, and a                  >= limit, and the order near a peak
      threshold and limit written across a peak             start is stated as free.
      start mix.

R10   One tone gives seeds 0.133 bin apart and a  moderate  Seed rule, determinant floor,         planned: +test=cases with the
      vanishing second amplitude, an all-zero               one-target rule and quality codes     model's cases (one tone, tones
      snapshot gives a zero determinant (0/0),              are defined. An all-zero snapshot     0.1, 0.3 and 1.0 bin apart,
      and at 0.01 bin the 2x2 system has a                  gives one no-signal record.           all-zero, full scale)
      condition number of about 12,000.

R11   A capture with test_mode low lets a 0       moderate  test_mode stays 1 through shift and   planned: scan shift simulation
      shifted into a reset synchronizer reset               capture, and both resets are held     through every chain with 0 in
      its domain before the capture edge.                   inactive in shift.                    the reset synchronizers

R12   A core reset between a peak's two records   moderate  None in the block. The interface and  planned: +test=core_reset
      leaves the target packet open, and the                integration notes state it, and the
      consumer joins it to the next peak.                   record index and tag let the
                                                            consumer close the packet.

R13   SRAM input hold is 0.85 to 1.38 ns with     moderate  Clock slew at each macro pin at most  planned: sign-off hold at slow
      clock slew. With a 1 ns lead and 0.4 ns               0.2 ns, 0.1 ns hold margin, and the   and fast on the SRAM inputs
      clock slew at the macro, hold at the slow             SRAM's fast_1p32V_m55C view paired    after the clock tree
      corner goes negative.                                 with the fast corner.

R14   The whole 3% drop was given to the block,   moderate  3% is the block's share from its      planned: sign-off drop figure
      but the chip's TopMetal2 drop adds to it.             TopMetal1 pins, the stripes are       for each rail
                                                            sized for under 1.5%, and the
                                                            integration notes state the rest.

R15   A 56-cycle solve with one multiplier and    moderate  Solve allowance of 64 cycles with     planned: +test=workload (peaks
      an iterative divider is likely to run                 the last solve overlapped. If the     per second at four iterations)
      over, and each extra cycle costs four                 fitter misses it, the array
      cycles per peak.                                      interleaves the passes of two peaks.

R16   snap_tready low whenever no bank is free    low       Low only when the next beat may be a  planned: +test=malformed
      stalls the packet that took the last bank.            descriptor and no bank is free, with
                                                            snap_tlast on beat 257.

R17   After a dropped packet, records paired      low       Every record carries the peak tag.    planned: +test=malformed
      with peaks by order are off by one.

R18   The change's 19 new flops in one chain      low       New flops are spread over the chains  planned: chain lengths of the
      unbalance it.                                         that pass prf_ingress.                changed revision by the scan
                                                                                                  check

R19   The read path margin was stated as 2.5 ns,  low       Restated. The lane multiply, not the  planned: placed timing at the
      but with the derated lead and the scan                broadcast, has the least margin.      slow corner
      flop's setup it is 2.0 ns.

R20   With the target stream stalled, the next    serious   A second stall point. A peak's first  planned: +test=banks_full
      peak's chirp-z passes overlap the previous            Newton pass waits until the
      peak's last solve, and its Newton                     formatter has claimed the previous
      iterations can start while the finished               result, and the fitter accepts seeds
      fit still waits for the formatter, so the             only when its result is claimed.
      finished fit is overwritten.

R21   A register reset alone during a             serious   Hold word in clk_reg flops that       planned: +test=reg_reset
      configuration transfer can load reset                 rst_reg_n does not clear, loaded
      values, or a word that mixes two settings,            only while no request is open. Only
      into the running core.                                the request is reset.

R22   Event toggles from the 133 MHz core are     moderate  3-bit Gray-coded event counts, to     planned: +test=cases (PEAKS
      missed by the 50 MHz counters when two                which prf_regs adds the modulo-8      and RECORDS against the
      events fall into one clk_reg cycle.                   difference.                           testbench's own counts)

R23   A reset of one domain alone adds a false    moderate  Event lines delayed behind the        planned: +test=core_reset,
      count, because the core's counts return to            synchronized reset copy, and          +test=reg_reset
      0 while the register side keeps its                   previous-value flops loaded without
      previous values, or the reverse.                      counting during either reset and for
                                                            four clk_reg cycles after it.
====  ==========================================  ========  ====================================  ==============================

Findings R1 to R19 came from the first pass over the plan and R20 to R23 from
a second pass over the fixed plan. Every fix is part of the specification. An
entry marked "planned" names a test or run that does not exist yet.

2 Proposals not adopted
=======================

A cap on the clock insertion delay of the target outputs was not adopted. The
port budgets count from the mean clock arrival at the port registers, so the
insertion delay is a hand-off figure.

Fixing ``LANES`` at 4 regardless of area was not adopted, because the
requirements set the lane count from the area.
