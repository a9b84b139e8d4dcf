.. ============================================================================
.. r28_correlation_before.rst - flow against sign-off on release 1.3's layouts
.. ============================================================================

=====================================================================
r28: The flow against sign-off on release 1.3's layouts
=====================================================================

Release 1.3 was built again from commit 36c6c38 in a clean checkout (its
sign-off setup and hold figures equal those that run r27 recorded, to the
last digit) and the sign-off command's slack check ran on
each of the four levels alone (``signoff run ... --only slack``, sign-off
command 1.6d). On the same DEFs the flow's own timing was taken as the
routed repair of release 1.3 took it: the layout tool with its own
extraction, nominal at both corners (``scripts/endpoint_slack.tcl`` without
SPEF files). ``scripts/correlate.py`` then compared the two in ``func``.
``shift`` is left to sign-off, since the flow does not time it and its
setup room is over 5.6 ns.

1 Slack
=======

The worst slack of each side and the difference over the sign-off's 100
worst endpoints of each check are given in the following table, in ns. A
difference is the flow's slack less the sign-off's, so a positive one is
the flow's optimism.

=============  ==========  ========  ========  ========  ==========  ========
Level          Check       Flow      Sign-off  Diff.     Mean, 100   Largest
=============  ==========  ========  ========  ========  ==========  ========
133 base       setup slow  +0.3569   +0.1503   +0.2066   +0.1470     +0.3345
133 base       hold slow   +0.1569   +0.1316   +0.0253   +0.0149     +0.0536
133 base       hold fast   +0.0364   +0.0382   -0.0018   +0.0101     +0.0468
133 clip       setup slow  +0.3682   +0.1365   +0.2317   +0.1452     +0.3055
133 clip       hold slow   +0.1569   +0.1316   +0.0253   +0.0151     +0.0536
133 clip       hold fast   +0.0364   +0.0382   -0.0018   +0.0101     +0.0468
150 base       setup slow  +0.1349   +0.0233   +0.1116   +0.1012     +0.1975
150 base       hold slow   +0.1794   +0.1381   +0.0413   +0.0146     +0.0972
150 base       hold fast   +0.0194   +0.0287   -0.0093   +0.0058     +0.0376
150 clip       setup slow  +0.1349   +0.0233   +0.1116   +0.1033     +0.1976
150 clip       hold slow   +0.1881   +0.1483   +0.0398   +0.0141     +0.0971
150 clip       hold fast   +0.0230   +0.0356   -0.0126   +0.0066     +0.0376
=============  ==========  ========  ========  ========  ==========  ========

The flow is optimistic at slow by up to 0.23 ns of worst setup and 41 ps of
worst hold, so the 30 ps bound fails on both grades. At fast the worst hold
agrees within 13 ps, but single endpoints differ by up to 47 ps.

2 Causes
========

Two causes were separated on the 133 MHz base by timing the same DEF with
the same timer (the layout tool) and three sets of parasitics
(``tools/logs/r28_excerpts.txt``).

=====================================================  ==========  ==========  ==========
Parasitics                                             Setup slow  Hold slow   Hold fast
=====================================================  ==========  ==========  ==========
Layout tool's extraction, nominal at both corners      +0.3569     +0.1569     +0.0364
Open extractor at nominal, both corners                +0.4064     +0.1494     +0.0291
Open extractor, capacitance 1.12 and 0.88 of nominal   +0.1486     +0.1319     +0.0380
Sign-off command                                       +0.1503     +0.1316     +0.0382
=====================================================  ==========  ==========  ==========

The capacitance factor is the main cause: without it the slow corner reads
about 0.26 ns of setup too well. The layout tool's extraction differs from
the open extractor's by 50 ps of setup at nominal, in the other direction,
and it cannot take a corner's factor (``extract_parasitics -corner`` has no
effect and ``adjust_rc`` is not implemented). With the open extractor's
file and the sign-off's factors in its unit line the same timer reads
within 2 ps of sign-off's worst figures, and within 1 ps of its hold at
each of the 100 worst endpoints. Over all 10,007 setup endpoints the flow
reads at most 4.6 ps better than sign-off and up to 0.15 ns worse (the
fitter's ``value_q`` bits, 0.10 ns worse, which is pessimism).

3 SPEF of each corner
=====================

The project's SPEF of each corner (``flow/spef.tcl`` of release 1.3) was
compared with the sign-off's of the same DEF by ``scripts/spef_compare.py``.
The result is given in the following table.

======  ==============  =================  =========================================
Corner  Project's unit  Sign-off's unit    Net totals
======  ==============  =================  =========================================
slow    ``1 PF``        ``1.12 PF``        all 40,001 nets at nominal, 12% low
typ     ``1 PF``        ``1 PF``           equal
fast    ``1 PF``        ``0.88 PF``        all 40,001 nets at nominal, 12% high
======  ==============  =================  =========================================

The old script called ``adjust_rc`` before extracting, which scales
resistance (1.11 and 0.89) but not capacitance, since its capacitance
factors act only on parasitics already in the database. Every net's total
in the slow and fast files equals the nominal (``clk_core`` 0.0890836 pF),
so the hand-off SPEF and Liberty views of releases 1.0 to 1.3 and the
project's path, clock and late change reports carry nominal capacitance at
every corner. The 150 MHz base and both clip-marking revisions were built
again from the same commit and compared the same way (section 4).

4 Other levels
==============

The comparison of section 3 on the other three levels of release 1.3 is
given in the following table.

.. include:: r28_spef_other_levels.txt
   :literal:

5 Fix
=====

The flow now takes the sign-off's model at every corner (specification,
section 12) and every stage after routing times on the open extractor's
corner SPEF, as in the third row of section 2's table.
