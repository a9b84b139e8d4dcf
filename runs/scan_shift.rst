.. ============================================================================
.. scan_shift.rst - scan shift and reset simulations
.. ============================================================================

======================================
Scan shift and four-state reset checks
======================================

Both simulations ran on the placed netlist of the flow at commit 0cf9c69,
the same stitching as run r08 (seven chains of 639 flops on clk_core and one
of 248 on clk_reg, 4,721 scan flops). The reset simulation also ran on the
RTL. Every check passed, and each self-test failed as it must.

Scan shift
==========

``make scan-sim`` holds the shift mode (scan_en and test_mode at 1, both
resets inactive) and pulses clk_core and clk_reg together at 25 MHz, with
the inputs driven at the start of each 40 ns cycle and the scan outputs
strobed at 16 ns. Each chain shifts 1,278 random bits. The output in cycle
k must equal the input of cycle k minus the chain's length, as the
stitching report gives it. The bits that sit in the four reset synchronizer
flops once the chains are full (cycle 639) are forced to 0, and those flops
are read there. The clear pin of every scan flop must stay high through the
shift. The chain table is also traced in the netlist, through buffers and
inverters, and must match the report.

.. code-block:: text

   scan prepare: reset synchronizer flop u_rst_core_sync.meta_q$_DFF_PN0_ at chain 1, position 322
   scan prepare: reset synchronizer flop u_rst_core_sync.sync_q$_DFF_PN0_ at chain 1, position 319
   scan prepare: reset synchronizer flop u_rst_reg_sync.meta_q$_DFF_PN0_ at chain 7, position 246
   scan prepare: reset synchronizer flop u_rst_reg_sync.sync_q$_DFF_PN0_ at chain 7, position 247
   scan: chains loaded after 639 cycles, reset synchronizer flops at 0000

The result of each chain is given in the following table.

=======  ========  ======  =============  ==========
Chain    Clock     Length  Bits compared  Mismatches
=======  ========  ======  =============  ==========
0 to 6   clk_core  639     639 each       0
7        clk_reg   248     1,030          0
=======  ========  ======  =============  ==========

No clear pin left the high level, so the zeros in the reset synchronizers
reset neither domain, as the test_mode bypass intends.

``make scan-sim-selftest`` runs two broken cases, and passes only when both
fail for the expected reason. In a copy of the netlist the middle flop of
chain 3 takes its scan input from the flop two places up, so the chain is
one flop short. With test_mode at 0 on the intact netlist the synchronizer
outputs drive the domain resets again, which is the capture hazard that the
bypass removes.

.. code-block:: text

   scan: chain 3 length 639 (traced 319): 639 bits compared, 329 mismatches, the first at cycle 641
   scan: at 10020000 ps 226 flop reset pins low and 2497 unknown

Reset from an unknown start
===========================

``make xsim`` starts the RTL and the placed netlist with every register
unknown, asserts both resets at once and releases the core reset first and
the register reset three clk_reg cycles later, each off the clock edges.
From the second clk_reg cycle of reset to 60 cycles after a read of ID,
snap_tready, tgt_tvalid, tgt_tlast, tgt_tdata, reg_ack, reg_irq and
reg_rdata are sampled at every falling edge of their clock. In reset, every
register bit that synthesis builds with a clear or set (2,727 bits) is read
by name and must be known.

==============  ===============  =================  =======
Design          Unknown samples  Unknown registers  ID read
==============  ===============  =================  =======
RTL             0                0 of 2,727         passed
Placed netlist  0                0 of 2,727         passed
==============  ===============  =================  =======

``make xsim-selftest`` removes the reset of tgt_tvalid from a copy of
prf_format and requires the run to fail on that register and on the output.

.. code-block:: text

   xsim: register u_format.tgt_tvalid is x in reset
   xsim: at 45000 ps snap_tready 0, tgt_tvalid x, tgt_tlast 0, tgt_tdata 0000000000000000

Cell models
===========

The netlist runs read the kit's cell models with a 100 ps delay added to
every flop output at run time. The placed netlist has no clock tree yet,
and with the models unchanged it passed as well, as did a scratch copy with
two clock buffers ahead of half the flops. The delay is kept so that the
routed netlist, whose flops sit behind the tree and the clock gates at
different delta steps, does not depend on the simulator's event order.

Run times
=========

The make targets took the following wall times with three threads,
netlist reading and chain tracing included.

=====================  ======
Target                 Time
=====================  ======
scan-sim               4.4 s
scan-sim-selftest      9.2 s
xsim                   2.8 s
xsim-selftest          1.4 s
=====================  ======

Not checked
===========

The routed netlist was not simulated because it is not built yet. Give
``SCAN_NETLIST`` and ``SCAN_CHAINS`` to the targets once it is. The shift
ran without delays, so shift timing and hold are left to sign-off's shift
mode, and the clocks were pulsed in phase only. Capture cycles and fault
coverage were not simulated. The reset run covers both resets together
from an unknown start, and not each reset alone in traffic, which the
testbench does. Registers without a reset (the datapath and the hold word)
are not checked, and a register that synthesis drops is not in the list.
