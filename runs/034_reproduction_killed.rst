.. ------------------------------------------------------------------
.. 034_reproduction_killed.rst     make signoff of 9914b5f, stopped
.. ------------------------------------------------------------------

Run 034: make signoff of 9914b5f, stopped in detailed routing
=============================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh clone of commit
9914b5f (the flow of run 033's commit 9a5f9f6; the commits between them
changed only records) with an empty build folder, started at 17:39 UTC
on 2026-12-22 on a new machine, and stopped at 19:27 in detailed routing
for run 036.

Its stage lines equal run 033's at the same thread count, which shows
the flow repeating on a replaced machine:

===========================================  ====================  ====================
Stage (slow, func, 7.692 ns)                 Run 033 (ns)          Run 034 (ns)
===========================================  ====================  ====================
Placement, after repair                      -0.813 / -17.283      -0.813 / -17.283
Rebuffer cells in chains of 3 or more        66, then 35           66, then 35
Tree, after repair                           -0.441 / -0.610       -0.441 / -0.610
Global route, before repair                  -2.135 / -444.0       -2.135 / -444.031
Global route, after repair                   -0.011 / -0.017       -0.011 / -0.017
===========================================  ====================  ====================

The tree stage's lines showed the cause of its -0.441 ns: the stage
repaired, removed 79 rebuffer cells in chains, repaired again, and
removed the 38 that the second repair grew, with no repair after that
(run 035 and commit 40aab8d). No sign-off run or own check was made.
