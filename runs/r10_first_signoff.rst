.. ============================================================================
.. r10_first_signoff.rst - first whole sign-off run of the routed block
.. ============================================================================

============================================
r10: First whole sign-off run, routed layout
============================================

The first routed layout (work tree on commit 8a00c20: channel density 0.40,
hold margin 0.03 ns at the tree and in the routed repair, no port buffers)
went through ``signoff run signoff/maglic_prf.toml -j 8 --record`` in both
modes at the slow, typical and fast corners. The run took 16 min 18 s and
ended SIGNOFF FAIL: 25 checks passed, four failed.

1 Results
=========

The checks and their results are given in the following table.

===========  ======  =====================================================
Check        Result  Figure or finding
===========  ======  =====================================================
drc          pass    0 markers (main and extra rules; density not asked)
lvs          pass    10 of 10 items
routing      pass    0 router markers, no open or short
antenna      pass    0 violations
ir           pass    0.46% (5.5 mV) worst rail, fed at the TopMetal1 pins
power        pass    39.1 mW on the workload (clock 10.9 mW)
equiv, rtl   pass    proved; 322 of 15,436 points by 20,000 random cycles
crossings    pass    6 of 6
bench        pass    14 of 14, 39,811 peaks/s
gatesim      pass    20 of 20
coverage     pass    99.4% lines, 99.1% branches
mutants      pass    27 of 30, 20 of 20
structure    fail    tgt_tdata[6] constant, reg_wdata[31:16] unread
electrical   fail    slew at u_bank[0] A_WEN 0.69 ns (0.595) and
                     scan_out[4] 0.795 ns (0.75); 80 ports with no buffer
slack        fail    hold -0.024 ns fast, -0.004 ns typical, at
                     snap_tdata[25] to u_ingress.in_data_q[25]
clocks       fail    clock pin slew 189 ps at the typical corner (150),
                     u_bank[0].u_bank.din_q[0]; 9 of 4,721 pins
===========  ======  =====================================================

Setup slack was +0.231 ns at the slow corner, and hold +0.015 ns there. The
clock report of the same layout gave an SRAM lead of 0.97 to 1.02 ns and
0.12 ns of slew at the macro pins, with two leaves of seven loads (nets that
drive clock gates).

2 Causes and fixes
==================

- Structure: both are by design. The record's bit 6 is reserved for the
  clip mark and reads 0, and no register field reaches above bit 15 of the
  write data. Both are listed under ``[[allow]]`` with these reasons.
- Port buffers: every switching port now meets a buffer (``buffer_ports``,
  and ``insert_buffer`` for the inputs under case analysis).
- Slew on data nets: the routed repair stage now runs ``repair_design``.
- Hold at the snapshot inputs: the flow's fast corner takes nominal RC, and
  sign-off the minimum. The routed repair's hold margin went from 0.03 to
  0.08 ns.
- Clock slew: the tree aims at 0.2 ns at the slow corner
  (``set_max_transition -clock_path``), and the routed repair sizes up a
  leaf driver whose register pin is over 0.15 ns at the slow corner.
- Leaves of seven loads: clock nets of over six loads that reach registers
  or gates are split after the tree.

The second whole run is r11.
