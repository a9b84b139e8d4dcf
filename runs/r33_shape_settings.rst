.. ============================================================================
.. r33_shape_settings.rst - L levels rebuilt by the shape-aware scripts
.. ============================================================================

=====================================================================
r33: The L levels rebuilt by the shape-aware scripts
=====================================================================

The floorplan, region, grid and spare scripts now take the outline's shape
and the bank arrangement from the settings (``OUTLINE_SHAPE``), so that the
derivative's rectangle and the L share them. The L's parts moved unchanged
into ``flow/floorplan_l.tcl`` and ``flow/regions_l.tcl``; the derivative's
settings (new cells joining regions, a delay cell ahead of the SRAM
branch, channels sized for passing nets) default to the L's behaviour in
``flow/settings.mk``. Release 1.4's routed DEFs had to come out unchanged.

All four L levels were built from the RTL to their routed and clip-marked
layouts (``make GRADE=133 eco-views`` and ``make GRADE=150 eco-views``) in
clean checkouts, with the SHA-256 of each final DEF compared with release
1.4's (run r32). The results are given in the following table.

======================  ============  ====================================================================
Level                   Commit        SHA-256 of the routed DEF, equal to release 1.4's
======================  ============  ====================================================================
``maglic_prf``          17c290c       f54886435f13b0eb313b12ea566d728a64315a3966ad7ae6ed66913a88253cb4
``maglic_prf_eco``      17c290c       46c92374b4816bea5698d7edc92ee18824bff6ea535b517361cf3bb7c7a438c3
``maglic_prf_150``      17c290c       e5b0cbfaa61f044ee9f4f7079866247dfa95e338ddebd9ae2edaf179a7cec2a5
``maglic_prf_150_eco``  17c290c       a373f58f8423ab649fc95aafbce412700a2ff55c71c5ef34e56564a9f0e53e3d
======================  ============  ====================================================================

The same check passed earlier on the work tree that became commit 22c6783,
and on commit 99c8f46. Commit 13e6472 then gathered the floorplan steps
that both shapes take; the floorplan databases and DEFs of both grades and
of the derivative came out byte for byte as before, so no later stage
changed. The sign-off command was not run again on these
layouts, since they are release 1.4's byte for byte (run r31 signed them
off).

One fault of the routed repair's summary was found on the way and fixed:
the first pass's figures (``before_setup_ns`` and the two hold figures)
had been dropped from ``eco.txt`` since release 1.4, because a line break
inside the quoted ``sed`` script broke it. Nothing read them.
