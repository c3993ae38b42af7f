.. ------------------------------------------------------------------
.. 035_chain_repair.rst     make signoff of 40aab8d, stopped
.. ------------------------------------------------------------------

Run 035: setup repair ending on a repair (40aab8d), stopped in the ECO
======================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh clone of commit
40aab8d with an empty build folder, started at 17:41 UTC on 2026-12-22
beside run 034, and stopped at 21:05 in the first timing ECO pass, so
that run 036 had the machine for its routing and sign-off. From 19:27
it ran at nice 10 beside run 036.

Commit 40aab8d makes each stage's setup repair end on a repair: repair,
remove the rebuffer chains, repair, remove, and a third repair with
``-skip_buffering``, which adds no buffer.

===========================================  ====================  ====================
Stage (slow, func, 7.692 ns)                 Run 034 (ns)          Run 035 (ns)
===========================================  ====================  ====================
Placement, after repair                      -0.813 / -17.283      -0.813 / -17.269
Rebuffer cells in chains after the stage     35 removed last       0
Tree, after repair                           -0.441 / -0.610       -0.441 / -0.470
Global route, before repair                  -2.135 / -444.0       -2.131 / -435.8
Global route, after repair                   -0.011 / -0.017       -0.023 / -0.040
Extracted, before the first ECO pass         not reached           -0.475 / -3.299
Hold, fast, extracted before the ECO         not reached           -0.001
===========================================  ====================  ====================

The third repair took the tree's TNS from -0.610 to -0.470 ns but left
its worst path (-0.441 ns) as it was, and placement was unchanged: the
chains were not what limited these stages. At global route the worst
path before repair started at wide_table_high.read_data[12], an
sg13g2_sdfrbpq_1 driving 0.358 pF at 2.25 ns of slew, whose rebuffer
had been removed as a chain member; repair at global route mended it.
Routing left no antenna net (49 after the first pass, 343 diodes) and
no overflow.

Clock arrivals at the registers of core_clk, slow corner, read by a
hand script (arrival at each register clock pin, 7,130 registers):

==============================================  ===============  ===============
Parasitics                                      Earliest (ns)    Latest (ns)
==============================================  ===============  ===============
Tree database, placement estimate               1.810            2.545
Routed database, extraction of the ECO pass 1   1.720            2.344
==============================================  ===============  ===============

On the tree's estimate one register (operand_stage.e2_alu0_valid, fed
through a split buffer 1,400 um from its feed) stood 0.36 ns after the
rest; run 036 changes that feed. On the extraction the latest 40
registers all hang below one tap (clkbuf_tap_northwest_1_2, program
banks' read registers and the host engine's request data), behind the
buffers that split its nets to fanout 8, at 2.33 to 2.34 ns; the
estimate had placed that tap within the bulk (0.1% of registers were
after 2.18 ns). The spread of 0.624 ns misses the own target of
0.50 ns. No sign-off run or own check of this run was made.
