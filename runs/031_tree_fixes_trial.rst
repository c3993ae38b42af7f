.. ------------------------------------------------------------------
.. 031_tree_fixes_trial.rst     run 029's placement with the tree fixes
.. ------------------------------------------------------------------

Run 031: run 029's placement with the tree fixes, stopped in the ECO
=====================================================================

A clone of commit e6c6ab8 (flow/cts.tcl of c2a8cf0, the SRAM feed of
bf6cb60, the timing ECO of 17ce80c) whose build folder held a copy of run
029's synthesis, floorplan and placement, so that make signoff redid
everything from the tree on. The clone's signoff/pending left out run
029's rows. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4``, started at
05:54 UTC on 2026-12-22 and stopped at 07:10 in the timing ECO's second
pass, when the session had to end. Run 030, the same with bf6cb60 alone,
had been stopped at global routing for this run.

The tree stage fed every SRAM from core_clk's tree (program bank 0 from
clkbuf_branch_0_1_northwest_net), moved the one load that the builder had
hung on a gate's net behind its gate buffer, and balanced host_clk's
leaves (three rounds, 47, 47 and 44 leaves). The flow's timing lines at
the slow corner, func mode, are listed in the following table.

====================================  ====================  ====================
Stage                                 Run 029 (ns)          Run 031 (ns)
====================================  ====================  ====================
Tree, after repair                    -0.199 / -0.306       -0.067 / -0.132
Global route, after repair            -0.033 / -0.054       -0.016 / -0.021
Extracted, before the ECO             -0.363 / -1.605       -0.476 / -2.366
First ECO pass, in its session        0.000 / 0             -0.252 / -0.542
Extracted, after the first pass       -0.004 / -0.004       -0.164 / -0.361
====================================  ====================  ====================

Routing left no violation and no antenna net. The first ECO pass stopped
at -0.208 ns on operand_stage.e2_mac0_operand_b[4], one of the 32
registers of the mac0 clock gate that sit 500 um from the gate. In run 029
those registers were clocked 1 ns late behind the builder's copy of the
gate buffer, which gave their input paths that much more time; with the
copy behind the gate buffer they are clocked with the rest, and the
paths into them (register file and operand selects into lane 0's MAC
operands) are short by about 0.2 ns. The gate sits by its enable logic
in the operand stage while the MAC lanes were placed to the east, so the
cause is the gate's place, not the tree.

Not run: the final stage, sign-off, the respin and the own checks. The
next attempt places each clock gate with its registers or splits the
mac0 gate's registers by lane before the tree.
