.. ------------------------------------------------------------------
.. 004_placement_on_new_islands.rst     placement with 68 spare islands
.. ------------------------------------------------------------------

Run 004: placement with 68 spare islands
========================================

Macro pins keep their own tie cells again, after run 003 showed that shared
ties broke the macros' slew limit in the wide-table channel. The rest of
place.tcl is as in run 003: timing-driven placement, shared ties for flop
pins, a second repair_design pass with scan_en and test_mode released from
case analysis, and repair_timing -setup -setup_margin 0.1 ahead of
legalization.

The RTL and the floorplan changed under this run. The working tree held 68
spare islands (spare_island_00 to _67) of 36 cells each and a new island
placement in flow/floorplan.tcl, both from the spare-island work and not yet
committed, so make ran synthesis, floorplan and the power grid again before
placement. The run therefore checks the timing fixes on the island layout
that meets the 150 um reach, with islands inside the fetch and system SRAM
channels. The islands were cut to 25 cells after this run's synthesis, before
the work was committed in 9c1a689, so this run's RTL is the working tree of
that moment and not a commit.

Synthesis gave 61,199 cells without ABC buffers (821,847 um2). The placer
raised its density target to 0.69 and then 0.68, against 0.74 in run 002, and
ended at iteration 1,364 with a weighted congestion of 1.1355. The slack at
global placement was worse than in run 002, and repair closed it::

    timing global_place func slow wns -1.585 tns -65.404
    ties: 1847 sg13g2_tiehi cells shared as 407
    repair: 0 slew, 0 capacitance, 0 fanout violations left
       0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -1.585 | -40.6 | -66.3 | 357 | host_interface.engine.outbound_write_data[5]
    final | 0 | 47 | 2 | 0 | 11 | +0.0% |  0.104 | -32.0 |   0.0 |   0 | address_unit_0.slot_store_data[30]
    timing placed func slow wns 0.052 tns 0.000
    timing placed shift slow wns 2.895 tns 0.000

The worst func path runs from wide_decode.wide_skid_valid through the slot
select of address unit 1 and its step-less-length adder into
address_unit_1.slot_step_less[10] (7.87 ns against 7.92 ns required). The
figures are given in the following table.

==========================  ==============  ==============
Figure                      Run 002         Run 004
==========================  ==============  ==============
func WNS, core_clk          +0.042 ns       +0.052 ns
func TNS                    0               0
shift WNS                   +3.080 ns       +2.895 ns
func WNS at global place    -1.211 ns       -1.585 ns
Spare islands               57              69
Farthest cell from island   393 um          141.9 um
Cells at synthesis (1)      61,060          61,199
Placed cells                74,093          73,887
Buffers after placement     11,528          11,195
Tie cells                   1,642           1,659
Cell area                   1,035,781 um2   1,027,847 um2
Utilization of the L        52.6%           52.4%
Slew, cap, fanout left      15 slew         none
==========================  ==============  ==============

(1) Without ABC buffers, from the synthesis check.

scripts/check_floorplan.tcl passes every check on this database, with
"PASS spare_reach 69 islands, farthest cell 141.9 um, 0 cells beyond 150 um".
signoff run --early on it passed lock, exceptions, constrained and sdc (SIGNOFF
PARTIAL, exit 0, 14,048 scan pins still without a driver as the early run
allows). What was not run: hold, global and detailed routing (the placer's estimate is
still above its target), and the bench on this RTL, which changed by the
spare-island work and not by this run.
