.. ------------------------------------------------------------------
.. 033_closing_run_fixed_outline.rst     make signoff of 9a5f9f6
.. ------------------------------------------------------------------

Run 033: make signoff of 9a5f9f6 with release 1.2's outline, unfinished
=======================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh clone of commit
9a5f9f6 with an empty build folder, started at 15:29 UTC on 2026-12-22.
The session ended before it could finish; the figures below are the
stage lines read while it ran (to detailed routing). No sign-off run,
own check or respin of this run was read.

The floorplan reads ``box 2497.92 x 1784.16 um, L 3342517 um2`` and 50.3%
utilization at synthesis (run 032: the larger outline).

===========================================  ====================  ====================
Stage (slow, func, 7.692 ns)                 Run 032 (ns)          Run 033 (ns)
===========================================  ====================  ====================
Placement, after repair                      -0.746 / -0.869       -0.813 / -17.283
Rebuffer cells in chains of 3+, placement    19 (longest 12)       66 (longest 21)
Tree, after repair                           -0.006 / -0.007       -0.441 / -0.610
Global route, before repair                  -0.710 / -97.3        -2.135 / -444.0
Global route, after repair                   -0.061 / -0.112       -0.011 / -0.017
Overflow                                     0                     0
===========================================  ====================  ====================

After the tree's repair the removal step left 38 rebuffer cells in
chains of 3 or more (longest 21); why was not looked into. After global
routing's repair none was left.

Before the first ECO pass the extraction read -0.355 ns setup (TNS
-2.858 ns) at slow and +0.012 ns hold at fast (run 032: -0.215 ns). The
ECO's extraction named one open net, spare_island_38.tied_low.
