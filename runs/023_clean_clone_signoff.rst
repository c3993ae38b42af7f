.. ------------------------------------------------------------------
.. 023_clean_clone_signoff.rst     make signoff from a clean clone of ad5498c
.. ------------------------------------------------------------------

Run 023: make signoff from a clean clone of ad5498c (release 1.1)
=================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a fresh clone of commit
ad5498c, with build/ linked to an empty folder, from 14:47:16 to
17:40:01 UTC on 2026-12-21 (15 cores, 48 GB); the same make call as run
021 (runs/021_clean_clone_signoff.rst). Against run 021 the flow has
one change: the tree stage's leaf balancing (flow/cts.tcl, tried in run
022), which gives the registers of each tree net that run more than
half a buffer ahead of the free registers' mean a buffer of their own.

Verdicts: **SIGNOFF PASS downham_dsp** (28 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable) and
**SIGNOFF PASS downham_dsp_a1** (29 passed). Every own check passed on
the design and failed on its bad input, the XOR passed, and the make
call ended with status 0: nothing is open.

Stages
------

===================  ==========================================================  =================
Stage                Result                                                      Ended (UTC)
===================  ==========================================================  =================
Synthesis,           as run 021 (60,569 cells without ABC buffers; 75,954        15:00
floorplan,           placed, 53.9% of the L; spares 2.29%, farthest cell
placement            142.9 um)
Clock tree           as run 021, and 180 leaf buffers over four rounds (153,     15:08
                     20, 5, 2); 205 hold cells (41 on 27 SRAM input pins);
                     setup +0.015, hold +0.035 slow, +0.030 fast
Global route         0 overflow; -0.114 ns (1 endpoint) after repair, hold       15:11
                     +0.050 fast; 256 diodes
Detailed route       41 iterations, 0 violations                                 15:44
Route repair         antenna nets 40, 0; 310 diodes; 0 violations                15:51
Timing ECO           pass 1: extracted -0.247 ns (TNS -0.425), fast hold         16:23
                     -0.012, 2 slew misses, 0 open nets; 83 cells added, 13
                     resized or moved, 201 nets routed again, antennas 12, 2,
                     0; pass 2: extracted -0.019 ns, 2 cells resized, 8 nets
                     routed again, 0 violations, 0 antennas
Final, GDS           flow extraction: slow setup +0.109, slow hold +0.112,       16:27
                     fast setup +2.806, fast hold +0.029 ns
===================  ==========================================================  =================

A0 sign-off
-----------

``signoff run signoff/downham_dsp.toml -D build=build/flow -j 8
--record``, 16:27 to about 17:30 UTC (DRC 2,925 s). Every check passed:

====================  =====================================================================
Check                 Figure (sign-off's own lines)
====================  =====================================================================
setup, func           slow +0.10931 ns (TNS 0), operand_stage.b_mac1[6] to
                      e2_mac1_operand_a[3]; typical +2.0151 ns; fast +2.7428 ns
setup, shift          slow +6.0495 ns, typical +7.0467, fast +7.6072 (register paths)
hold, func and shift  slow +0.10746 ns, typical +0.067615, fast +0.021994 ns (TNS 0); the
                      fast and typical worst is the scan path spare_island_21.flop_1/Q to
                      wide_decode.wide_skid[40]/SCD
recovery, removal     slow +2.1414 ns, +1.259 ns
electrical            19 of 19; slow slew 0.5124 ns at wide_table_low A_DIN[11] (at most
                      0.5952), capacitance 266.8 fF at alu_lane_0.e3_result[14]/Q (at most
                      300), fanout 8 (at most 8); 0 pins over at every corner
clocks                clock slew 147.94 ps (at most 150) at
                      operand_stage.e2_alu0_operand_a[10]/CLK, typical, 0 of 7,094 pins
                      over; core_clk port skew 0.12938 ns (at most 0.5); skew 0.3351 ns
parasitics            3 of 3 corners
drc                   0 violations
lvs                   clean: 208,594 instances, 79,017 nets, 217 ports compared
ir                    VSS 0.11275% (1.35 mV), VDD 0.083917% (1.01 mV), at most 3%
power                 67.32 mW at the typical corner on the workload (clock 31.14 mW)
routing, antenna      0 violations, 0 opens, 0 shorts, 0 antenna nets
placement, macros     78,754 instances placed; cell area 1,173,906 um2 (42.5% of the box)
bench, coverage,      lines 98.8%, branches 98.3%, mutants 93.3% and 95.0% (control)
mutants, gatesim
all other checks      pass
====================  =====================================================================

Flow against sign-off on the same database: func slow setup +0.109
against +0.1093 ns; func fast hold +0.029 against +0.0220 ns (7 ps);
func slow hold +0.112 against +0.1075 ns.

Worst setup path (func, slow), the register-index operand into lane 1,
abridged::

    2.6378 ^ operand_stage.b_mac1[6]$_DFF_PN0_/CLK
    3.1760 ^ operand_stage.b_mac1[6]$_DFF_PN0_/Q
    ...     a fanout tree of 9 placement buffers to 6.3181 ns, then 14
            cells, _171703_ (o21ai_1) at 1.04 ns of slew on 68.1 fF
   10.3372 ^ operand_stage.e2_mac1_operand_a[3]$_DFF_PN0_/D
    0.1093   slack (MET)   (uncertainty 0.26, setup 0.3896)

Worst hold path (func, fast), a scan shift path with no cell between::

    1.0400 ^ spare_island_21.flop_1/CLK
    1.1581 v wide_decode.wide_skid[40]$_DFF_PN0_/SCD
    0.0220   slack (MET)   (hold time 0.0916)

Operand buses (``make operand-paths``, flow extraction, slow):

================  =========  ======  =========
Bus               Slack ns   Stages  Wire um
================  =========  ======  =========
X to lane 0       +1.885     9       1,473.9
X to lane 1       +2.083     10      2,503.2
X to RF           +1.680     12      1,817.9
Y to lane 0       +1.355     14      2,182.0
Y to lane 1       +1.648     13      2,610.0
Y to RF           +1.476     15      1,904.1
RF to lane 0      +1.144     13      1,883.6
RF to lane 1      +1.018     13      2,075.9
RI to lane 0      +0.238     19      5,861.9
RI to lane 1      +0.109     23      4,182.9
================  =========  ======  =========

Own checks
----------

All passed on the design, each bad input failed as it must (as listed
in run 021). scripts/check_clocks.tcl on the final database: core_clk
spreads **0.352 ns** at the slow corner (wide_decode.d2_pc[1] at 2.519
ns to spare_island_17.flop_0 at 2.870 ns), against the own 0.50 ns (run
021: 0.582 ns); 0.205 ns at the fast corner; insertion 2.519 to 2.870
ns slow, 1.072 to 1.277 ns fast (3.5 allowed). The tree-stage estimate
of run 022 (0.394 ns) was 0.04 ns above the routed figure.

A1
--

eco/respin.tcl on A0's final database: 12 spares, 28 nets touched,
208,594 cells before and after; the tie-highs 67.0 to 101.6 um from
their loads; the flag flop 78.0 um from the status logic; the lanes'
494.2 and 739.8 um flag inputs each in three stages (last stages 199.5
and 240.0 um); 0 router violations, 0 antenna nets. The respin's own
session, slow: ACS recursion +1.020 ns before and after, no timed path
through the tie_in loads, into the flag +3.414 ns (through the lanes
+5.807 and +5.434 ns), from the flag +4.703 ns, fast hold into the flag
+0.243 ns.

``signoff run signoff/downham_dsp_a1.toml -j 8 --record``: every check
passed, among them frozen (0 changes to ports, clock tree, placement,
base layers, pins, pin order, outline, TopVia1, TopMetal1), goals
cells_added, cells_removed, cells_moved and cells_resized 0, setup
func slow +0.10928 ns, hold func fast +0.021999 ns, clock slew 147.94
ps, antenna 0 nets, DRC 0, LVS clean, IR 0.11283% (VSS), equivalence
with the patched RTL's synthesis.

XOR and views
-------------

``make xor``: 0 um2 on each of the 11 layers through Cont that the
layouts hold. PASS. ``make views`` and ``make views-a1`` built the
twelve views of each revision; the typical view reads setup +2.097 ns
and hold +0.073 ns for both.

runs/signoff.csv holds the recorded figures of both sign-off runs, and
runs/layout.png is this run's A0 GDS.

The clock slew of 147.9 ps came from one leaf buffer of the leaf
balancing that clocked five registers over 549 um; run 024
(runs/024_leaf_groups_trial.rst) groups the registers by position and
reads 107.8 ps.
