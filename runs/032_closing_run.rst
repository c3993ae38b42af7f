.. ------------------------------------------------------------------
.. 032_closing_run.rst     make signoff of 11cb92e from a clean clone
.. ------------------------------------------------------------------

Run 032: make signoff from a clean clone of 11cb92e, not signed off
===================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` in a fresh clone of commit
11cb92e with an empty build folder, started at 09:40 UTC on 2026-12-22
and ended after 9,058 s with exit status 2. It was the first run with the
buffer-chain removal after each setup repair and three ECO passes.

Flow (slow corner, func mode, 7.692 ns)
---------------------------------------

Lines printed by the stages (``timing ...``, ``buffer chains ...``):

===========================================  =====================
Stage                                        WNS / TNS (ns)
===========================================  =====================
Placement, after repair                      -0.746 / -0.869
Buffer chains after placement repair         longest 12, 19 rebuffer cells in chains of 3 or more; after removal longest 3, none
Tree, after repair                           -0.006 / -0.007 (hold +0.042 slow, +0.031 fast)
Global route, before repair                  -0.710 / -97.3, overflow 0
Global route, after repair                   -0.061 / -0.112 (hold +0.050 fast)
Detailed route                               0 violations; 2 antenna nets left, 375 diodes
ECO pass 1, extracted before                 -0.215 / -1.775
ECO pass 2, extracted before                 -0.084 / -0.084
ECO pass 3, extracted before / after         +0.039 / 0 (hold +0.002 fast)
Final, extracted                             setup +0.039 slow, hold +0.008 fast, +0.080 slow
===========================================  =====================

The ECO passes re-grew chains (12 and 11 long after pass 1, removed; none
of 3 or more after pass 2). The third pass was needed: after the second,
setup was still -0.084 ns extracted.

Sign-off
--------

- downham_dsp (A0, 117 MHz) and downham_dsp_a1 (A1, 117 MHz): SIGNOFF
  FAIL, 28 checks passed, one failed: goals, die_area_um2 4.4945e6 um2
  against at most 4.4575e6. The flow had derived the outline from the
  grade's cell area (2,508.48 x 1,791.72 um) instead of keeping release
  1.2's 2,497.92 x 1,784.16 um. Slack, hold, LVS, DRC, routing,
  electrical, IR, gate-level simulation and the rest passed; setup
  +0.894 ns and hold +0.008 ns (fast) at 8.547 ns.
- downham_dsp_130 and downham_dsp_a1_130: killed by the kernel for want
  of memory (each sign-off process held 8.6 GB, four ran side by side
  with the A1 flow and the own checks). Before that, their slack check
  had failed only on the pending rows, which had nothing left to excuse
  ("nothing fails under the pending row downham_dsp_130:slack: remove
  the row"): setup at 7.692 ns was met, +0.039 ns slow.
- A0 to A1 XOR: empty on all eleven layers through Cont.
- Views of both revisions were written, with the func SDC of both grades.

Own checks
----------

make -k reported an error for check-clocks alone: core
clock spread 0.577 ns at slow on registers (acs_unit queue entry at
1.707 ns to mac_lane_0.e4_round at 2.283 ns), against the own 0.50 ns;
0.254 ns at fast. Insertion 1.707 to 2.283 ns slow, 7 to 10 buffer
levels; host_clk spread 0.140 ns. make speed-gap: WNS +0.039 ns, no
failing endpoint of 21,112; accumulate loop +0.039, register index
+0.102 and +0.149, fetch +0.178, ports +0.570, ACS +0.844 ns.

Sign-off figures at 117 MHz (report of downham_dsp): clock power
33.7 mW of 76.5 mW, clock slew 68.0 ps, core clock skew 0.549 ns, 79,789
placed cells, 59,816 logic cells.

The routed A0 layout, drawn from its final GDS by ``make
layout-image-final`` (flow/gds_image.py), is runs/032_layout.png. Its
outline is the larger one that failed the die-area goal, so the README
keeps release 1.2's picture.

Changes made from it (commit 9a5f9f6): the outline is fixed at release
1.2's; the two grades of each revision run one after the other; the
130 MHz slack rows left signoff/pending. CI (.ci/run, empty HOME, fresh
clone of 11cb92e) passed in 738 s beside this run.
