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

====  ==========================================  ========  ====================================  ==================================
ID    Failing case                                Severity  Fix                                   Covered by
====  ==========================================  ========  ====================================  ==================================
R1    With tgt_tready registered at the           serious   tgt_tready drives the load enable of  +test=backpressure (long stall,
      boundary, a ready pattern of 1, 0, 1 makes            the output register directly, with    single pulses, 1-0-1), and the
      the master send a record twice or drop                3.5 ns inside the block.              hold check of the target stream in
      one, because it chooses its next output                                                     every run
      before it knows whether the current one
      went.

R2    The clip flag is read by bank number after  serious   A bank is freed only when its peak's  +test=banks_full, and +test=clip
      the bank was freed at the end of its last             last record is accepted. The bank     of the changed revision (clipped
      pass and taken by the next packet, so a               number drives that release, so it     then clean packets into one bank)
      clipped peak leaves unmarked. Synthesis               stays in the netlist.
      also removed the unread bank number.

R3    reg_req is still high in the cycle after    serious   The block ignores reg_req in the      +test=registers (back-to-back and
      reg_ack, so write A is done twice and the             cycle after reg_ack.                  gapped hosts)
      host takes the second acknowledge as the
      reply to access B.

R4    With tgt_tready low for 4,000 cycles the    serious   One-peak record buffer in             +test=banks_full (50,000-cycle
      next peak's result overwrites the waiting             prf_format, no new peak while a fit   stall, then recovery)
      records, banks keep being freed and                   result is unclaimed, and banks freed
      snap_tready never falls.                              at record acceptance, so they fill.

R5    With a toggle handshake, a register reset   serious   All software-visible state is in      +test=core_reset, +test=reg_reset
      after an odd number of writes makes the               clk_reg. The register side sees the
      core take reset values in mid-peak, a core            core's reset state, and the
      reset after an even number leaves the core            configuration is sent again after
      on stale values, and a read of a core                 either reset and taken per peak. The
      counter during a core reset waits.                    hold word (R21) makes a copy of the
                                                            register reset state in the core
                                                            unnecessary.

R6    Lane estimates of 5,700 to 8,400 cells      serious   Lean lane budget of 5,000 cells and   runs/sizing_lanes3.txt, 4 and 6:
      against 4,500 planned make the sizing rule            other units trimmed. LANES is 3, 4    29,527, 33,560 and 42,807 logic
      pick three lanes, with 4,896 cycles and               or 6 by the sizing rule, and the      cells, so LANES = 4 (4,697 cells
      27,200 peaks per second. Five lanes add               throughput target follows LANES.      per lane)
      area for no throughput.

R7    S = 1,560 um holds 32,000 cells at 53%,     serious   S is derived at every run from the    Floorplan check
      but the plan's own 33,500 cells come to               synthesized area, the scan swap and   (scripts/check_floorplan.py) on
      55.5% before scan, clock tree and                     an assumed growth of 1.15 (1,518.72   run r08: 48.1% placed, 53.0%
      repeaters and to about 59% after.                     um for the committed RTL), and        projected; run r11 routed: 51.0%
                                                            frozen at RTL freeze.

R8    The southwest quadrant was given 20,700     serious   Regions are allocated by area, with   Run r08: regions by area and slack
      cells, 78% density, so lanes spill out and            two lanes in the quadrant and one at  by unit at placement (lanes +0.77
      the broadcast grows past the planned 1.3              the inner end of each strip. The      ns). Density by region: not built
      mm.                                                   broadcast is restated at 1.9 mm       yet
                                                            (about 1 ns).

R9    A limit written as 0, or as 3 during        moderate  Configuration latched per peak, 0     +test=limits (0, 1, 2, 4, 8, 9,
      iteration 5, never meets an equality test,            and 9 to 15 act as 8, stop at count   15, and 3 written during iteration
      15 runs past eight iterations, and a                  >= limit, and the order near a peak   5)
      threshold and limit written across a peak             start is stated as free.
      start mix.

R10   One tone gives seeds 0.133 bin apart and a  moderate  Seed rule, determinant floor,         +test=cases (every case of the
      vanishing second amplitude, an all-zero               one-target rule and quality codes     model bit for bit, among them one
      snapshot gives a zero determinant (0/0),              are defined. An all-zero snapshot     tone, tones 0.1, 0.3, 0.5 and 1.0
      and at 0.01 bin the 2x2 system has a                  gives one no-signal record.           bin apart, all zero and full
      condition number of about 12,000.                                                           scale)

R11   A capture with test_mode low lets a 0       moderate  test_mode stays 1 through shift and   make scan-sim on the routed netlist
      shifted into a reset synchronizer reset               capture, and both resets are held     of run r11: 0 loaded into the reset
      its domain before the capture edge.                   inactive in shift.                    synchronizers, 8 chains, 0
                                                                                                  mismatches; fails with test_mode
                                                                                                  low (make scan-sim-selftest)

R12   A core reset between a peak's two records   moderate  None in the block. The interface and  +test=core_reset (reset between
      leaves the target packet open, and the                integration notes state it, and the   the two records, then a clean
      consumer joins it to the next peak.                   record index and tag let the          packet)
                                                            consumer close the packet.

R13   SRAM input hold is 0.85 to 1.38 ns with     moderate  Clock slew at each macro pin at most  Run r11: sign-off hold met at the
      clock slew. With a 1 ns lead and 0.4 ns               0.2 ns, 0.1 ns hold margin, and the   slow, typical and fast corners,
      clock slew at the macro, hold at the slow             SRAM's fast_1p32V_m55C view paired    SRAM lead 1.13 to 1.17 ns and
      corner goes negative.                                 with the fast corner. The flow's      macro pin slew at most 0.121 ns at
                                                            hold margin is 0.03 ns at the tree    the slow corner (make
                                                            and 0.08 ns on routed wires (run      clock-report)
                                                            r09).                                 

R14   The whole 3% drop was given to the block,   moderate  3% is the block's share from its      Run r11: sign-off drop 0.54% on
      but the chip's TopMetal2 drop adds to it.             TopMetal1 pins, the stripes are       VDD and 0.43% on VSS
                                                            sized for under 1.5%, and the
                                                            integration notes state the rest.

R15   A 56-cycle solve with one multiplier and    moderate  Solve allowance of 64 cycles with     Run r45: two-target peaks 3,356
      an iterative divider is likely to run                 the last solve overlapped. The built  cycles apart, 39,730 peaks per
      over, and each extra cycle costs four                 solve takes up to 79 cycles, which    second at four iterations; the
      cycles per peak.                                      costs 45 cycles per peak and still    mix of +test=workload
                                                            meets 3,400, so the interleaving of   (specification, section 3.3)
                                                            two peaks is not built.               3,350 cycles, 39,811 per second

R16   snap_tready low whenever no bank is free    low       Low only when the next beat may be a  +test=malformed (last bank taken
      stalls the packet that took the last bank.            descriptor and no bank is free, with  with the stream sending),
                                                            snap_tlast on beat 257. A descriptor  +test=banks_full
                                                            taken right after that packet is
                                                            held until a bank frees.

R17   After a dropped packet, records paired      low       Every record carries the peak tag.    +test=malformed (malformed packets
      with peaks by order are off by one.                                                         between good ones)

R18   The change's 19 new flops in one chain      low       New flops are spread over the chains  Not built yet: chain lengths of
      unbalance it.                                         that pass prf_ingress.                the changed revision. Base
                                                                                                  revision in run r08: 7 x 639 and
                                                                                                  248

R19   The read path margin was stated as 2.5 ns,  low       Restated. The lane multiply, not the  Run r08 placement at the slow
      but with the derated lead and the scan                broadcast, has the least margin.      corner, ideal clocks (read data
      flop's setup it is 2.0 ns.                                                                  registers +1.50 ns). Run r11
                                                                                                  routed, with the lead: setup met
                                                                                                  at every corner

R20   With the target stream stalled, the next    serious   A second stall point. A peak's first  +test=banks_full (stall across the
      peak's chirp-z passes overlap the previous            Newton pass waits until the           last iteration of one peak while
      peak's last solve, and its Newton                     formatter has claimed the previous    the next waits)
      iterations can start while the finished               result, and the fitter accepts seeds
      fit still waits for the formatter, so the             only when its result is claimed.
      finished fit is overwritten.

R21   A register reset alone during a             serious   Hold word in clk_reg flops that       +test=reg_reset (register reset in
      configuration transfer can load reset                 rst_reg_n does not clear, loaded      each of the cycles around a write)
      values, or a word that mixes two settings,            only while no request is open. Only
      into the running core.                                the request is reset.

R22   Event toggles from the 133 MHz core are     moderate  3-bit Gray-coded event counts, to     +test=cases and +test=malformed
      missed by the 50 MHz counters when two                which prf_regs adds the modulo-8      (PEAKS, RECORDS and ERRORS against
      events fall into one clk_reg cycle.                   difference.                           the testbench's own counts)

R23   A reset of one domain alone adds a false    moderate  Event lines delayed behind the        +test=core_reset, +test=reg_reset
      count, because the core's counts return to            synchronized reset copy, and          (odd counts across each reset)
      0 while the register side keeps its                   previous-value flops loaded without
      previous values, or the reverse.                      counting during either reset and for
                                                            four clk_reg cycles after it.
R24   The changed RTL fails the base bench: case  serious   eco/clip_bench.patch: the model       +test=clip and +test=clip_resets
      16 (full-scale alternating I and Q) now               zeroes full-scale samples and sets    of the patched bench, in CI under
      gives one record, quality 4 with bit 6                bit 6, the cases are regenerated,     the changed revision's
      set, where the base model expects two, and            the bench checks bit 6 on every       configuration. Against the base
      ID reads 0x5052_4602. Without clip cases a            record and ID by revision, and two    RTL both runs fail.
      wrong detector or flag would go unseen.               directed runs cover each full-scale
                                                            value and one count inside it.

R25   The flag select spans the die: eight flag   moderate  Specification section 9.2 gives the   run r15 (slack and buffers of the
      nets run from the ingress region near                 path a whole period, and the ECO's    new paths); since release 1.1 see
      (613, 613) um to the formatter's output               repair buffers it for slew. The       R30
      flop at x < 99 um, about 750 um, with no              ECO's record gives the new paths'
      slack, slew or buffer figure given.                   slack.

R26   Synthesized alone, the detector takes the   minor     Specification section 9.2 states 7    run r15 (setup of the changed
      write data path from 2 to 7 levels (+1.6              levels and about 1.6 ns, inside the   write data paths at the slow
      ns mapped for speed, +2.6 ns for area),               6 ns that the base leaves.            corner)
      not the two to three levels stated.

R27   The ID register's reset column gives        minor     Interface section 5.2 gives           +test=registers of each revision's
      0x5052_4601 for both revisions, so a check            0x5052_4601 for the base and          bench
      written from it fails on the changed                  0x5052_4602 for the changed
      revision.                                             revision.
R28   Utilization room: the target check fails a  serious   The check compares in tenths, as      check-targets-selftest in CI (53.7
      printed 53.7% (0.70000000000000284 over               printed (53.7 passes, 53.8 fails).    passes, 53.8 fails); run r17
      0.7), so run r13's 654,469 um2 leaves                 Ties are shared by up to 8 inputs.    (53.2% routed with both pools)
      3,865 um2; a clip pool of 2,200 to 2,700              The 4-sink leaf split is dropped
      um2 with one tie per tied pin (420 to 510             (spare flops sit on the leaves), and
      pins) reads 53.8%.                                    both pools are budgeted against the
                                                            room (specification section 7.7).

R29   Ingress density: the report's limit is 45%  moderate  The late-change report counts the     run r17 (late-change report, with
      and run r13 reads 44.2%, while the clip               clip pool's spares in the region as   and without the pool)
      pool's share there (about 2,000 um2) would            room, as fill, and gives the density
      read about 47.5%.                                     with and without them.

R30   Crossing nets: the formatter selects one    moderate  The select stands beside the flags;   run r18 (slew and load of the five
      of eight flags by the bank, with the flags            three bank bits and two results       nets at the slow corner;
      1.2 to 1.4 mm from the output flop, 210 to            cross through one buf_4 at each of    electrical check)
      260 fF on a flop with a 0.3 pF limit, and             three stations, and an x1 gate or a
      a metal-only change can add no buffer.                flop first drives a buffer beside it
                                                            (specification sections 9.2, 9.3).

R31   Cell cap: with the base layers kept, the    moderate  The stage writes the spares put to    check-targets-selftest (251
      command's added plus moved cells is 0 by              use, and the target check holds them  fails); run r18 (spares used)
      construction, and a patch mapped onto few             to 250.
      spare types can exceed 224 cells.

R32   Register file: no pool for the ID change    minor     The register file's pool holds the    run r18 (the read data cells come
      (reg_rdata[1:0], 19 cells of run r14); the            ID change's cells with margin.        from the register file's pool, no
      nearest-spare rule would take them from                                                     loans)
      the record pool.

R33   The budget of section 7.7 left 0.29 points  moderate  Run r13's logic held the 81 split     run r17 (target check), and every
      under the window's edge, no more than the             leaf buffers that this release        run's target check
      spread between runs (0.1 to 0.3), and run             drops, so the budget uses run r17's
      r13's logic with the pools reads 53.8%.               logic and its measured growth
                                                            (1.048). With the mouth bands
                                                            reaching past the channel corners,
                                                            run r17 leaves 0.54 points. A run
                                                            that leaves the window fails the
                                                            target check.

R34   The binding path of the change starts at    moderate  A provision of at least 3 ns at the   late-change report (pin_slack row)
      the write enable (3.7 ns in the base),                write data pins from every            on run r17; run r18 (changed
      which no provision limits; x1 spares took             startpoint.                           paths' setup)
      it to 0.75 to 1.66 ns.

R35   Four types of the flag pool were fully      moderate  Counts raised by 15% and by two at    run r18 (spares left free by type)
      used (a21oi, nand2, nand3, nor2), since               least. Ingress cells may still take
      the margin was one cell.                              the flag pool's spares, and the
                                                            ingress pools are judged together.

R36   The select's x1 gates drove 305 and 369 um  moderate  An x1 gate or a flop more than 150    run r18 (slew of the five nets)
      to the last station (0.62 and 0.73 ns of              um from the first station drives a
      slew at the slow corner); routed segments             spare buffer beside it first.
      reached 526 um.

R37   A later fix that crosses into clk_reg       moderate  Two clk_reg spare flops in the        run r17 (spare pool table)
      needs two flops there, and only one                   register file's pool.
      clk_reg spare existed.

R38   The plan did not say how the renamed spare  minor     Specification section 9.2 states      run r18 (equiv, rtl and frozen
      registers are paired in the proof, nor                that spares keep their names and are  checks; make clip-eco-equiv)
      that the frozen table has no exception.               paired by function, and section 9.3
                                                            that the table has no exception. The
                                                            project's own proof names them after
                                                            their registers in its copy.

R39   Figures that disagree: 90 ties against 88,  minor     Corrected in the specification and    this review
      chain lengths of 639 against 642 and 641,             the integration notes.
      1.4 ns against 1.6 ns for the detector.

R40   Outline: S (1,497.83 um) sits 0.73 um       serious   After freeze the floorplan takes the  run r20 (S = 1,505.28 um from the
      under its 6.72 um step, so about 770 um2              die, rows, banks and pins from the    area, 1,498.56 um frozen); check-
      more synthesized area gives S = 1,505.28              frozen outline in every grade, and    outline in CI; run r23 (die area
      um and moves the banks, pins and feed                 the derived side checks the area.     2,245,682 um2)
      points, while the new box still passes the            The grade's die-area goal is the
      2.22 to 2.27 mm2 goal.                                frozen box.

R41   Period of the clip revision: its sources    serious   Each level names a design             run r23 (44,778 peaks/s on the
      are copied with the root design                       description with its grade's period,  workload's mix for both levels,
      description (7.5 ns), so the grade's clip             the clip copy takes the grade's, and  period 6.667 ns in the sdc
      revision would be benched and its power               each configuration includes its own   check); CI runs both benches of
      measured at 7.5 ns, and a configuration               locked limits.                        the grade
      copied from the 133 MHz one would pass.

R42   Placement gate: run r17 placed at -0.391    moderate  The trial synthesized and placed at   run r20 (+0.152 ns placed, +0.347
      ns with ideal clocks at 7.5 ns, -1.22 ns              6.667 ns against a gate of -0.333     ns routed, go, no RTL change)
      at 6.667 ns against a 5% gate of -0.333               ns, with a go/no-go decision in its
      ns.                                                   record.

R43   Shift constraints keep 7.5 ns crossing      minor     Both modes' SDC take the period from  run r23 (sdc check in both modes)
      bounds and a 0.75 ns output slew limit                CORE_PERIOD: crossings and reset
      (10% of the old period), while                        inputs at one period, the scan pins'
      max_delay_ns = 6.667 holds both modes.                40%, the output slew at 10%.

R44   Area: the trial's logic (+6,876 um2) fills  serious   The grade pays inside the window:     run r22 (53.4% routed, budget in
      the 6,580 um2 that run r17 left, so with              full clock leaves, planned reset      specification section 10.5); run
      the reserve for the spread the grade must             trees, no hold cells at the channel   r23 (target check)
      save 3,700 to 6,300 um2. The floorplan's              mouths, and sizing down that keeps
      projection left the spares out and                    0.1 ns on every path. The floorplan
      compared floats exactly.                              compares in tenths and names the
                                                            logic alone; the floorplan check
                                                            judges the spares at placement.

R45   Provision: 2.0 ns at the write data pins    moderate  The cost is measured on the grade's   runs r22 and r23 (late-change
      rests on a cost measured with release                 own pools, and the first trial's 2.6  report, setup of the changed
      1.1's pools, and run r18's first trial                ns came before the local buffers for  paths)
      (2.6 ns) would not fit the 2.35 ns left at            weak drivers (R36).
      6.667 ns.

R46   Reset tree figures: rst_reg_n reaches 228   moderate  Counts and depths come from the       run r23 (reset tree report,
      clear pins, not 250, the grouping gives 3             stage's report (2,514 pins, 4 levels  recovery slack at the slow corner)
      and 4 levels, not 4 and 5, and the +1.8 ns            and 364 buffers; 228, 3 and 34), and
      recovery figure is the old chain's.                   recovery is measured on the planned
                                                            tree.

R47   Run r20 had no record while the             moderate  Record r20 with its synthesis,        runs/r20_grade_trial.rst
      specification and the pools cite it.                  placement, routed figures, branch
                                                            arrivals and decision.

R48   The buffers behind the SRAM input           moderate  The buffers stand beside their loads  run r22 (no channel overflow at
      registers' leaves stand in the channels,              in place of the trial's hold cells,   global route, 226 hold cells
      and the later clock costs hold on paths               hold is repaired at the flow's        against 596)
      into those registers.                                 margin, and the specification counts
                                                            both.

R49   CI checked only the grade's base bench, so  minor     ci-grade runs both levels' benches.   CI (make ci)
      a clip copy at 7.5 ns would pass CI.

R50   The SRAM address and write data setup is    minor     Stated once in section 10.2, and the  this review
      given as over 4 ns, 3.4 ns and 3.6 ns.                flow's comment corrected.

U1    Power estimate: the gating rules alone      serious   Each bank's address and write data    sign-off power of all four levels,
      save about 4.3 mW (11%), under the 12%                registers gated on the bank's own     power by unit before and after
      goal, since the banks' registers and the              access; macro controls, the           (runs, r25 and r26)
      formatter's output register have no hold              formatter's output register free.
      path to replace.

U2    Utilization: up to 7,500 um2 falls away,    moderate  Trial routed in both grades as the    runs, r25 (133 MHz at 52.09% with
      and the 150 MHz grade would read 52.3%                go/no-go; the 150 MHz sizing down     every group gated; formatter and
      with 0.03 points to spare.                            given up first, then the groups with  array controller groups ungated);
                                                            the least saving per area removed     target check of runs r26
                                                            left ungated. No cell added.

U3    Clip patch: the new test enable ports       moderate  Patch written again against the       make clip-eco and the proof of
      shift the patch, which the copy script                gated RTL, zeroing on the gated       both clip-marking levels
      rejects at an offset, and the zeroing hunk            write data register's D input,        (runs, r26)
      loses its context.                                    flags and clip bit on free clocks.

U4    Workload: new cases before index 14 would   minor     No case added; the workload's 14      workload case list in the sign-off
      change the peaks in the power window.                 cases are those of release 1.2.       run record (runs, r26)

U5    Power-only mutants on the bank gate         minor     Recorded survivors with their         mutants check of the base levels
      enables change only the SRAM's idle pins.             reason, counted against the bar; the  (runs, r26)
                                                            design is not changed.

R51   Under ``test_mode`` every gate is open in   moderate  Not adopted: the test enable of       listed as a weakness (README)
      capture, so a stuck enable of a new gate              every gate follows section 6.6, as
      (the write register's, a queue entry's) is            for the 60 gates of release 1.2.
      not observable by scan.                               Functional tests cover the enables.

R52   A go line of 52.5% leaves 0.25 points over  moderate  The go/no-go is judged on the routed  runs, r25 and r26
      the window's edge against a spread of 0.1             layout with the pools derived again,
      to 0.3, and the pools shrank after the                not on a projection.
      trial was judged.

R53   Section 11 cited results it did not hold:   moderate  Section 11.9 gives the measured       specification, section 11.9
      power by unit, enable slack on the routed             power by unit and the routed enable
      layout (ideal clocks hide the gate's early            slack of both grades.
      clock pin).

R54   The area fallback could raise power over    moderate  A group is left ungated only while    runs, r25 and r26 (power under the
      the locked goal, and without the bank                 the measured power stays under the    goals with the two groups ungated)
      gates the 133 MHz estimate is 4.48 mW                 goal; the bank gates are kept.
      against a need of 4.71 mW.

R55   34.7 and 37.4 mW are 11.95% and 11.98%      minor     Stated as about 12%.                  specification, section 11.1
      under release 1.2, not 12%.

R56   The 150 MHz split is not release 1.2's      minor     The grade's own split is given from   specification, section 11.9
      scaled by the clock (42.49 / 39.41 =                  run r23's table.
      1.078, its tree is smaller).

R57   The ``~rst_reg_n`` terms in four register   minor     Not adopted as a change: the terms    +test=registers, and the reset
      file gate enables are a simulation                    are kept where the testbench needs    simulation of every level
      workaround in silicon, and the core's                 them (threshold), and the copy reads
      configuration copy reads 0 in two-state               its reset values in silicon and in
      simulation until the first transfer.                  the four-state reset simulation.

R58   Mutants that drop the unreachable           minor     Recorded survivors with their         mutants check (runs, r26)
      ``~peak_start`` terms of two zoom enables,            reasons; the design is not changed
      or open the bank gates, survive.                      to remove a mutant.

R59   No aim for the new gated branches' skew,    minor     The spread of the gated branches is   specification, section 11.9
      and the spare flops' leaf rule rested on              measured; the spare flops are on
      the wrong reason.                                     free leaves because they join the
                                                            port net before the tree is built.

V1    The hold margin's derivation left out the   serious   The routed repair runs in passes      runs r29 and r30 (each pass's
      flow's own loss after its hold repair: the            until one meets every margin on its   figures, the loss measured), and
      later steps took 44 to 61 ps, so a margin             own extraction; hold is repaired      sign-off hold at fast on every
      of the residual alone would leave the                 after the last clock change of a      level (run r31)
      150 MHz grade near -0.03 ns.                          pass. 0.08 ns stood until the
                                                            derivation (0.05 ns).

V2    The corner SPEF scaled resistance alone,    serious   One extraction at nominal, the        run r28 (before), make
      so the slow and fast files and the views              corner's factor in the unit line as   correlation on every level (run
      carried nominal capacitance: the path                 the sign-off writes it, compared      r31); integration notes,
      report read +0.390 ns where sign-off read             with the sign-off's SPEF net by net.  section 6
      +0.150 ns.

V3    The clip-marking revision's setup cost      serious   Its cost is a term of both margins,   run r29 (cost 0.200 ns at
      was in no margin and cannot be repaired               taken at the endpoint; the trial      ``out_high_q``), sign-off of both
      in metal, so a base at a residual-only                read it on each base.                 clip-marking levels (run r31)
      margin signs off its revision below 0.

V4    The 133 MHz grade had 1,349 um2 of room     serious   Go or no-go on the trial, judged as   run r30 (52.49% and 53.52%, go)
      above the window's printed edge, and a                the target check prints; no lever of
      margin change had moved the area by                   area used.
      3,190 um2.

V5    The layout tool's own extraction reads      moderate  Every step after routing times on     run r28, tools/README.rst,
      32 ps apart from the open extractor, so               the open extractor's corner SPEF.     correlation table of run r31
      the 30 ps bound cannot be met with it.

V6    The clock slew aims were set on nominal     moderate  Aims derived again: 0.215 ns in the   clock reports and sign-off power
      capacitance and tighten under the new                 tree, 0.17 ns in the routed repair.   of all four levels (run r31)
      model, with more leaf upsizing.

V7    The plan asked for the flow's ``shift``     minor     Correlation in ``func``; ``shift``    -
      figures, but every stage times ``func``               stays with sign-off.
      alone.

V8    The floorplan check's growth after          minor     Measured again on the trial bases     floorplan check in CI
      placement included the 0.4 ns margin.                 (1.052 and 1.037).

V9    The plan said that sign-off extracts each   minor     Plan reworded: one extraction, three  -
      corner afresh; it extracts once and                   files with their own unit lines.
      writes three files.

W1    The column places (a quarter of W from the  serious   The strips are sized from the region  run r35: region fill and the read
      east edge, a third from the west) were set            areas before the columns are placed,  path's slack from the banks to the
      before the strips were sized. Read                    and the places are stated in um       lane inputs (specification,
      literally the columns overlap by 57 um;               (specification, sections 13.3 and     section 13.6)
      with centres at W/3 and 3W/4 the strips               13.4).
      are 404, 350 and 249 um, and the lanes,
      select and array controller get 524,600
      um2 against 619,800 um2. A lane pushed
      east of the east column puts its input
      1.83 mm from the farthest read register.

W2    A zoom in the west strip is about 1.5 mm    moderate  The zoom has a region of its own in   run r35: the zoom's paths to and
      from a lane under the east column, the                the band below the select, between    from the lanes
      distance at which the L's zoom missed                 lanes 2 and 3.
      setup and recovery by 0.39 ns.

W3    Release 1.1's stations at 1/4, 1/2 and 3/4  moderate  Five stations along the band below    run r37: the clip-marking change
      of the straight line from the formatter to            the columns, never in a channel or    on the trial base (spares used,
      the ingress land on banks 3 and 6, can be             its mouth, their number from the      overflow, the changed nets' slack)
      legalized into a channel, and leave                   path's length and the reach.
      segments over the 400 um reach.

W4    The band below the columns was given as     minor     Band stated from the column stack     -
      about 270 um; the column stack leaves 66              (specification, section 13.3).
      rows (249.5 um), or 67 at the derived
      71.82 um channel.

X1    The ingress density passes as an average    moderate  The ties are counted in the region's  run r39: late-change report
      over the region, 42.0% (46.3% with the                size. The check keeps the region      (region average); the local figure
      spares), pulled down by the strip's empty             average of section 9.1; the density   is not judged
      north end (13.7%). Along the write data               where the pools stand is listed as a
      registers and the data pool it read 51.4%             weakness with its figure.
      (55.1%), and the region missed its own
      sizing of 45% with the spares because the
      pools' ties (406 um2) were not counted.

X2    Bits 0 and 1 of the bank number enter the   moderate  Not changed: the clip revision is     run r39: the clip revision's setup
      stations from the ingress end: the                    made by the released script. Listed   at sign-off
      released mapping drives them from copies              as a weakness; a mapping that starts
      of the base's release net in the foot,                the chain at the copy nearest the
      1,348 and 1,352 um back to station 0 with             first station is left to a later
      no repeater, and the bits cross the band              release.
      three times (+0.97 and +1.24 ns).

X3    Section 13.12 said the compare crossed      moderate  The write data pool holds 24 more     run r38: 11 crossing connections
      between the pools twice. The worst changed            cells of the compare's types, and     in place of 28; changed paths
      path crossed four times, through nand3,               13.12 states the crossings as         +2.17 ns in the ingress
      o21ai, a21oi and inv cells that the data              measured.
      pool lacked, and x1 spares drove 471 to
      492 um inside the ingress.

X4    The routed repair ended on its pass limit   moderate  The tree builder runs with the        run r38: repair met every margin
      with 11 clock gate pins over the 0.17 ns              regions hidden, so its buffers stand  in its second pass, no pin over
      aim (0.178 to 0.246 ns): the tree's upper             among their loads (section 13.8).     the aim; run r39: clock slew at
      buffers stood in the west strip, about 1.2                                                  typical
      mm from the east banks' gates.

X5    The snapshot inputs keep 7.5 - 3.0 - 0.22   minor     Sections 8 and 13.12 give 4.28 ns     run r39: input paths at slow and
      = 4.28 ns, not 4.5 ns, and hold cells, not            and the hold cells.                   fast in sign-off
      wire, take most of it, since the input
      register's clock arrived 0.2 to 0.5 ns
      after the mean.

X6    13.6 cited 1.9 mm allowed for the bank      minor     13.6 cites section 11.2 and gives     run r39: gating checks in sign-off
      gates' enables, which section 8 does not              the gate enable slack (+3.47 ns at
      give; section 11.2 gives the L's distance             bank 0, +4.53 ns at bank 3).
      and judges the slack at the gate.

X7    40 of 418 loads from the ingress to the     minor     Not changed; listed. Global route     run r39: overflow between the
      banks pass a repeater west of the west                shows no overflow.                    SRAMs and on a full route
      column, so the write bus runs the west
      channels twice, the pattern that run r36
      removed for the read data.

X8    The east column's east mouth bands lie      minor     Stated in 13.4: the east mouths hold  run r39: overflow 0 at those
      inside the ingress strip and read 45.9%               the ingress and are exempt.           mouths
      and 53.7% against the mouths' 30%.

X9    The station path figures of 13.9 (1,809     minor     Both updated.                         -
      um, 302 um segments) and the pool file's
      2.1 mm are the trial's; the closure's path
      is about 1,610 um in segments of 253 to
      289 um.

Z1    A core reset alone cleared the Gray         serious   The counts keep their values          make unit-regs: each synchronizer
      counts and the reset state together. With             through a core reset and clear at     held one edge late in turn, over
      the reset state's synchronizer one                    the start-up's sixth edge, five       four phases, a long reset and
      clk_reg edge behind the counts', PEAKS and            core periods after the reset state    resets again in the start-up; the
      ERRORS went from 5 to 8 and IRQ_STATUS                falls, so the register side takes     released counts fail it in 63 of
      was set.                                              the fall no later than the clear.     307 checks

Z2    The constraints' comment and section 6.4    minor     Both now say that the bound covers    -
      said that the crossing bound keeps the                the clear and the rise, and that the
      reset state and the counts within one core            fall comes at least five core
      period. The fall comes through the reset              periods ahead. The extra count stage
      tree and a clear pin, which no clock path             is kept as one edge of margin
      bounds, and the extra count stage seemed              against that fall.
      to have lost its purpose.

Z3    The count flops have no reset and sample    minor     None: inside the hold-off any count   The sign-off command's crossings
      events from units that the core reset                 is discarded.                         check
      clears, so a reset inside a core edge's
      setup window can leave one Gray bit
      metastable. Only one bit moves, so it
      resolves to the old or the new count.
====  ==========================================  ========  ====================================  ==================================

Findings R1 to R19 came from the first pass over the plan and R20 to R23 from
a second pass over the fixed plan. Every fix is part of the specification.
R24 to R27 came from a review of the clip-marking change (specification,
section 9.2, interface, section 3.5, and its RTL patch) that worked the
cases of the change through it, and R2's changed-revision test now exists
(+test=clip, a clipped then a clean packet into one bank). R28 to R32 are
the cases that the plan of the metal-only change on spare cells had to meet,
and R33 to R39 came from a review of that plan (specification, sections 7.7
and 9, and the integration notes) that worked its cases through it. R40 to
R43 are the cases that the plan of the 150 MHz grade had to meet, and R44 to
R50 came from a review of that plan (specification, section 10, with the
sections it builds on) that worked its cases through it. U1 to U5 are the
cases that the plan of the clock gating had to meet, and R51 to R59 came
from a review of that plan (specification, section 11, with the RTL and
the patch) that worked its cases through it. V1 to V9 came from a review of
the plan of release 1.4 (specification, section 12, with the flow's
scripts, the run records and a clean build of release 1.3). W1 to W4 came
from a review of the plan of the derivative in a rectangular outline
(specification, section 13) that worked its floorplan through it. X1 to X9
came from a review of the derivative's ingress arrangement (specification,
section 13 with sections 6.7, 7, 8, 9 and 12.3) that worked the snapshot
input path, the write paths to banks 0 and 3, lane 3's region and paths,
the stations' segments and the region's density through it, on the first
closure layout of run r38.
Z1 was found after release 1.5 by a unit simulation of the register file
in which its two synchronizers took a core reset at different edges. Z2
and Z3 came from one reviewer who worked the mend through (the register
file, both modes' constraints, the reset synchronizers and the unit bench)
in a lockstep sweep of both grades' periods, four phases of ``clk_reg``, 20
reset times and each crossing path at 0 and one core period, with resets
again in the start-up, register resets and a four-state power-up. It found
no other place that assumes two synchronizers to take a change at one edge,
and the interface's figures held: an event counted within 87.1 ns, events
missed only in the last 26 ns before a core reset, and ``snap_tready`` at
the 35th core edge.

An entry of the form ``+test=NAME`` is a run of the top-level testbench
(``tb/maglic_prf_tb.sv``), and r01 to r08 are the run records in ``runs/``.
An entry marked "not built yet" names a check that does not exist yet, and
the finding is open until it does.

2 Proposals not adopted
=======================

A cap on the clock insertion delay of the target outputs was not adopted. The
port budgets count from the mean clock arrival at the port registers, so the
insertion delay is a hand-off figure.

Fixing ``LANES`` at 4 regardless of area was not adopted, because the
requirements set the lane count from the area.
