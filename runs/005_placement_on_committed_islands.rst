.. ------------------------------------------------------------------
.. 005_placement_on_committed_islands.rst     placement on commit 9c1a689
.. ------------------------------------------------------------------

Run 005: placement on the committed islands
===========================================

Run 004 was made on a working tree whose 68 spare islands still had 36 cells
each. This run repeats it on commit 9c1a689, where each island has 25 cells,
with the place.tcl of run 004 (macro pins keep their own ties). make ran
synthesis, floorplan, power grid and placement afresh.

Synthesis gave 60,717 cells without ABC buffers (815,380 um2). The floorplan
put 69 islands, 2.14% of cell area, with every row point within 143.5 um of
one. The placer raised its density target to 0.69 twice and ended at
iteration 1,847::

    timing global_place func slow wns -1.362 tns -33.448
    ties: 1847 sg13g2_tiehi cells shared as 411
    repair: 0 slew, 0 capacitance, 0 fanout violations left
       0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -0.990 | -46.1 | -20.4 | 88 | address_unit_1.slot_store_data[8]
    final | 0 | 45 | 4 | 0 | 16 | +0.0% |  0.105 | -32.0 |   0.0 |  0 | acs_unit.cycle_count[31]
    timing placed func slow wns 0.025 tns 0.000
    timing placed shift slow wns 3.018 tns 0.000

The figures are given in the following table.

==========================  ==============  ==============
Figure                      Run 004         Run 005
==========================  ==============  ==============
func WNS, core_clk          +0.052 ns       +0.025 ns
func TNS                    0               0
shift WNS                   +2.895 ns       +3.018 ns
Cells at synthesis (1)      61,199          60,717
Placed cells                73,887          73,501
Buffers after placement     11,195          11,306
Cell area                   1,027,847 um2   1,023,389 um2
Utilization of the L        52.4%           52.2%
Farthest cell from island   141.9 um        140.4 um
==========================  ==============  ==============

(1) Without ABC buffers, from the synthesis check.

scripts/check_floorplan.tcl passes every check on this database (spare_reach
140.4 um, no cell beyond 150 um), and signoff run --early passes lock,
exceptions, constrained and sdc (SIGNOFF PARTIAL, exit 0). The picture is
build/flow/placed.png. Not run: hold, routing, and the bench, since this run changed no RTL.
