.. ------------------------------------------------------------------
.. 028_tree_stopped.rst     first make signoff of the grade, stopped
.. ------------------------------------------------------------------

Run 028: the grade's first make signoff, stopped in the tree stage
==================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` from a clean clone of commit
073ee0e with an empty build folder, 02:33 to 02:52 UTC on 2026-12-22. It
was the first run of the grade's whole RTL (select copies, one-hot operand
selects, registered fetch enables, stall and form copies, lane spare
islands) with the new clock tree. Run 027, a trial of the same RTL without
the stall and form copies, had been stopped in placement to give this run
the machine, and decided nothing.

Synthesis gave 59,998 cells without ABC buffers (release 1.2: 60,569), with
every copy kept. Placement put the two lane islands 0.9 and 1.1 um from the
lanes' saturation registers. Timing-driven global placement read -1.76 ns
and the placed database -0.75 ns (TNS -0.97 ns) at 7.692 ns, against
-1.779 and -0.893 ns for release 1.2's RTL in run 026.

Failure
-------

The tree stage stopped::

    cts: 48 buffers added where a tree net drove more than 8 sinks
    Error: cts.tcl, 632 invalid command name "NULL"
    make: *** [flow/backend.mk:33: build/flow/cts.odb] Error 1

The walk from a register's clock pin up to its branch met a clock gate,
which has no input named A. A copy of the stage with a line that named the
register and driver showed 32 registers (operand_stage.e2_mac0_operand_a
and _b) under clone_1_clkbuf_gate_11, a copy of the mac0 gate's buffer that
the tree builder had made for a far cluster and hung, behind a long-wire
buffer, on the gate's own output net. The MAC lanes had moved east in this
placement (their saturation registers at x = 1,802 and 1,929 um, against
481 and 685 um in trial t027), 500 um from the gate.

Fix
---

Commit 274c80c: a walk that meets a clock gate takes the branch of that
gate's buffer, and the buffer moved back beside its gate is found as the
driver of the gate's branch net, not as the last load of the gate's net
(which was the long-wire buffer here). The same stage on a copy of this
run's placed database then ran through the tree and its repair.
