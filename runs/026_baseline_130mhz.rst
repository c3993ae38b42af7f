.. ------------------------------------------------------------------
.. 026_baseline_130mhz.rst     release 1.2 RTL closed at 7.692 ns
.. ------------------------------------------------------------------

Run 026: release 1.2's RTL with the flow closing at 130 MHz
===========================================================

A clone of commit 9b7d487, whose RTL, floorplan, tree and repair are
those of release 1.2 and whose constraints take core_clk's period from
CORE_CLK_PERIOD, which the flow now sets to 7.692 ns. ``make grt
NUM_CORES=8`` from an empty build folder, 01:17 to 02:15 UTC on
2026-12-22, beside other work on the machine. It measured how much of
run 025's 130 MHz gap (WNS -0.778 ns, 344 endpoints, on a layout closed
at 8.547 ns) repair closes when it works at the grade's period, before
any RTL change. Nothing here is a sign-off, and the run stopped after
global routing.

Result
------

The flow's own timing lines, slow corner, func mode, are listed in the
following table. Placement and the tree use placement parasitics, global
routing its own estimate.

=========================================  ====================  ====================
Stage                                      Setup WNS / TNS (ns)  Hold WNS (ns)
=========================================  ====================  ====================
Global placement                           -1.779 / -418.75      not run
Placement, after repair                    -0.893 / -57.81       not run
Tree, before repair                        -1.170 / -98.67       -0.620 (slow)
Tree, after repair                         -0.171 / -0.34        +0.031 (fast)
Global route, before repair                -2.009 / -493.72      -0.787 (slow)
Global route, after repair                 -0.428 / -2.16        +0.047 (fast)
=========================================  ====================  ====================

Global routing had no overflow. The tree stage read core_clk insertion of
1.62 to 2.95 ns at the slow corner. The worst paths left after the
global-route repair were::

    -0.428 wide_decode.wide_skid[32] -> address_unit_0.areg_pending
    -0.212 acs_unit.decision_valid -> acs_unit.step_count[31]
    -0.182 wide_decode.wide_skid[33] -> address_unit_1.slot_store_data[6]
    -0.161 wide_table_low.read_data[54] -> address_unit_0.slot_step_less[7]

Diagnosis
---------

Repair at the grade's period closes the accumulate loop and the
register-index operands of run 025's gap report, which were short of
timing there because that layout was closed at 8.547 ns. What is left is
the wide word into the address units (held, the form bits and the
skid copy, which fan out over both units) and the ACS step counter. The
global-route estimate reads about 0.4 to 0.6 ns worse than extraction in
earlier runs (run 025: -0.096 ns at global route, +0.077 ns signed off),
so this baseline would end near -0.1 to -0.2 ns with the stock tree.

The RTL changes of the grade (section 11 of the specification) and the
new tree were judged against this run in the runs that follow.
