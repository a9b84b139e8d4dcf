.. ============================================================================
.. r29_model_trial.rst - first trial with the corner model, margin terms
.. ============================================================================

=====================================================================
r29: First trial with the corner model, and the margins' terms
=====================================================================

Both grades ran from the RTL through the routed repair and the clip-marking
change with the uncommitted work tree on commit 36c6c38 (later committed
as 47b5fed and 955a7e1), every
corner on the sign-off's model (specification, section 12.1), and with
first margins of 0.04 ns for setup and 0.01 ns for hold: the residual of
run r28's third row rounded up to 10 ps, plus the largest clip-marking
setup cost recorded before (30 ps, run r18). The run's purpose was to
measure the margins' terms on layouts made under the new model.

1 Passes of the routed repair
=============================

Each pass times the layout on its own extraction and repairs only if a
margin, a limit or the clock slew aim is missed. The figures at the start
of each pass are given in the following table (setup at slow, hold at slow
and fast, in ns, and the register clock pins over the 0.17 ns aim).

=====  ===============================  ===============================
Pass   133 MHz                          150 MHz
=====  ===============================  ===============================
1      +0.434, -0.037, -0.062, 375      +0.124, -0.050, -0.027, 60
2      +0.418, +0.060, +0.010, 13       -0.046, +0.005, +0.012, 5
3      +0.420, +0.059, +0.011, 0, met   +0.082, +0.017, +0.016, 3
4      -                                +0.088, +0.011, +0.013, 2
=====  ===============================  ===============================

The 150 MHz grade ended after four passes with its timing margins met and
two clock pins over the aim. In its first pass the hold repair, which
runs after the setup repair, took 0.17 ns of setup from paths that the
setup repair had left at the margin; the next passes won it back.

2 The clip-marking revision's cost
==================================

The change was made on each trial base and timed on its own extraction.
Every endpoint's slack was compared between base and revision
(``scripts/endpoint_slack.tcl`` on both).

======================  ===================  ==========================
Figure                  133 MHz              150 MHz
======================  ===================  ==========================
Setup, base / clip      +0.420 / +0.420      +0.088 / -0.029
Hold slow, base / clip  +0.059 / +0.064      +0.011 / +0.011
Hold fast, base / clip  +0.011 / +0.011      +0.013 / +0.013
Largest setup loss at   0                    0.200 ns
an endpoint under                            (``u_format.out_high_q``)
0.5 ns
Largest hold loss at    0.035 ns             0.031 ns
an endpoint             (``snap_tready``)    (``u_ingress.wr_data``)
Spares used, nets       200, 379             150, 320
rerouted
======================  ===================  ==========================

The 150 MHz revision missed setup by 29 ps. Its patch joins two spare gates
(``spare_format_record_7`` and ``_11``) to the nets of the record buffer's
load enable, which ``tgt_tready`` drives through an ``o21ai_1``: that
gate's delay rose from 0.16 to 0.25 ns, and every ``out_high_q`` bit lost
0.20 ns. The base's worst setup endpoint was elsewhere, so the loss does
not show in the change of the worst figure (0.117 ns) alone, and a margin
on the worst figure would not have covered it. In the 133 MHz grade the same
paths have more than 0.5 ns of room.

3 Margins derived
=================

The margins take one rule for both grades: the residual of the flow
against sign-off and the clip-marking revision's largest endpoint loss,
each rounded up to 10 ps. The flow's own loss after its repair is no term,
because the passes repeat until a pass finds the margins met on its own
extraction. This gives 0.01 + 0.20 = 0.21 ns for setup and 0.01 + 0.04 =
0.05 ns for hold, in place of the 0.4 and 0.08 ns of release 1.3. The
second trial (run r30) ran with them.

4 Area
======

The 133 MHz base routed at 642,555 um2 (52.36%, printed 52.4%) and the
150 MHz base at 653,901 um2 (53.29%, printed 53.3%), both inside the
window. These layouts were not kept.
