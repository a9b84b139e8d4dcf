.. ============================================================================
.. r43_counts_closure.rst - six levels closed again on the mended counts
.. ============================================================================

=======================================================
r43: The six levels closed again on the mended counts
=======================================================

1 Change
========

A core reset alone could add up to seven false counts to PEAKS, RECORDS
and ERRORS and set IRQ_STATUS, when the synchronizer of the core reset
state took the reset one ``clk_reg`` edge after the synchronizer of the
event counts (design review, Z1). The unit bench shows it on the released
register file::

    regs_tb: order A, 1 ns before edge, 3 core cycles: PEAKS 8, expected 5
    regs_tb: order A, 1 ns before edge, 3 core cycles: ERRORS 8, expected 5
    regs_tb: order A, 1 ns before edge, 3 core cycles: RECORDS 8, expected 3
    regs_tb: order A, 1 ns before edge, 3 core cycles: IRQ_STATUS 1, expected 0
    regs_tb: FAIL, 63 of 307 checks

The Gray counts now keep their values through a core reset and clear at
the start-up's sixth edge (specification, section 6.4), and the same bench
passes with ``regs_tb: PASS, 307 checks``. ``make ci`` runs it and its
self-test on the released counts. The change moves every netlist, so all
six levels were built again from the RTL with the flow and settings of
release 1.5, each base and its clip-marking revision, and signed off with
``--record`` (three grades side by side, 4 flow threads and 4 sign-off
workers each).

2 The 150 MHz grade's read data
===============================

The 150 MHz grade missed setup on one net in three tries before it closed.
The routed repair ran its four passes from +0.295 ns to -4.780 ns::

    pass 1 setup_ns 0.2953   pass 2 0.1392   pass 3 -0.6800   pass 4 -4.7797
    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not
    met at 1 driver(s), such as u_bank\[5\].u_bank.u_sram.u_macro/A_DOUT[31].

The net from bank 5's output A_DOUT[31] to its read data register ran
742 um (the median of the 256 such nets is 52 um) and carried 0.10 pF
against the macro's 0.06 pF, and each pass strung more buffers on it, to
about 40. A repair buffer of the placement stage on that net stood by the
pin after placement and 300 um south of it after the tree's legalization.
With the tree's and repair's cells joining their regions, as in the
derivative, the net still ran 434 um and sign-off read -2.32 ns on it.

The cause is in global placement: it left 40 read data registers more than
100 um from their pin, and a register far from its pin takes repair
buffers on a long wire. The grade now moves each read data register that
lies farther than 100 um from its pin to the front of the pin right after
global placement (``READ_REGISTER_REACH``), before the chains are stitched
and the cells legalized. The longest such net is then 99 um (median 47 um),
and the routed repair met its margins in pass 3 with no clock pin over its
aim. With the regions joined as well, the ingress region held 51.6% of its
cells' area against its 45% provision and utilization read 54.3%, so the
grade keeps new cells out of the regions as before. The 133 MHz grade
(longest read data net 151 um) and the derivative (297 um) closed without
the move and keep release 1.5's settings.

3 Figures
=========

Each level's sign-off run gave SIGNOFF PASS with ``--record``, and its
figures now stand in ``runs/signoff.csv``. The main figures are given in the
following table beside release 1.5's (runs r31 and r39).

=======================  ================  ================  ================  ================
Level                    Setup, slow, ns   Hold, fast, ns    Power, mW         IR drop VDD,
                         (release 1.5)     (release 1.5)     (release 1.5)     VSS, %
=======================  ================  ================  ================  ================
``maglic_prf``           +0.214 (+0.419)   +0.050 (+0.050)   33.73 (33.89)     0.51, 1.55
``maglic_prf_eco``       +0.214 (+0.419)   +0.050 (+0.050)   33.80 (33.96)     0.51, 1.55
``maglic_prf_150``       +0.223 (+0.212)   +0.052 (+0.053)   35.42 (35.50)     0.35, 0.36
``maglic_prf_150_eco``   +0.223 (+0.184)   +0.051 (+0.053)   35.49 (35.56)     0.35, 0.36
``maglic_prf_rect``      +0.641 (+0.440)   +0.053 (+0.052)   31.93 (31.80)     0.14, 0.23
``maglic_prf_rect_eco``  +0.641 (+0.441)   +0.020 (+0.052)   32.01 (31.88)     0.14, 0.23
=======================  ================  ================  ================  ================

The 133 MHz grade's setup now keeps 0.21 ns, the routed repair's margin, in
place of release 1.4's 0.42 ns, and the derivative's clip-marking revision
holds 20 ps at the fast corner, inside the sign-off bar and under the
flow's 0.05 ns margin, since the metal-only change adds no hold repair.
Utilization reads 52.3% (133 MHz), 53.8% (150 MHz) and 53.0% (derivative)
against the window of 53% +- 0.7%. The SRAM clock lead lies within 0.8 to
1.2 ns on every level (1.124 to 1.175 ns at 133 MHz, 1.060 to 1.104 ns at
150 MHz, 0.956 to 0.969 ns in the derivative), and the ingress regions hold
39.9% to 41.5% of their area against the 45% provision. The 150 MHz grade's
clip patch used 153 of its spares. The mutation check caught 26 of 30 and 20 of
20 on every level. Scan shift through all eight chains, the four-state reset
simulation, the clock reports, the late-change reports, the path reports
and the flow's correlation with the sign-off command (worst slacks within
30 ps) passed on every level, and the target check on all but the two
misses of section 4.

4 Misses
========

The 133 MHz grade's VSS drop is 1.55%, over the grid's aim of 1.5% that
the project's target check holds, while the specification's limit of 3%
passes. The drop is in one row west of bank 5 (y = 623.7 um), which holds
the gated clock roots of banks 6 and 7, leaf buffers of bank 5 and copies
of a clock leaf driver between x = 1,028 and 1,071 um. That row's VSS rail
is fed only from the strap at x = 931 um, since the next VSS strap, at
x = 1,082 um, lies on the bank. Release 1.5's layout had 0.51% on the
same grid. The miss stands in ``signoff/pending``, and the grid was not
changed.

The 150 MHz grade's utilization is 53.8% (660,064 um2 of cells), over the
window's upper edge of 53.7%. Release 1.4's layout had 53.5% (656,747
um2), and the routed repair of this layout ran three passes to meet its
hold margin from -0.059 ns. A trial with more spares for the clip patch
instead of the dont-use list, alone and with the sizing-down margin at
0.05 ns, moved the fitter's multiplier path to -0.58 and -0.64 ns and was
dropped. The miss stands in ``signoff/pending``.

5 Not checked
=============

No clean checkout was built: the runs ran in working trees of the commits
named above, three grades side by side. The 133 MHz grade and the
derivative were built before the 150 MHz grade's read data move and clip
dont-use list, which their settings do not set. The derivative's base
sign-off was run a second time on the same layout after the machine's
memory ran out during the first. The 150 MHz grade's utilization misses the
window by 0.1 point, and it stands in ``signoff/pending`` with the 133 MHz
grade's drop.
