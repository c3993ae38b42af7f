.. ------------------------------------------------------------------
.. 025_clean_clone_signoff.rst     make signoff from a clean clone of e12dff8
.. ------------------------------------------------------------------

Run 025: make signoff from a clean clone of e12dff8 (release 1.2)
=================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a fresh clone of commit
e12dff8, with build/ linked to an empty folder, from 21:44:44 on
2026-12-21 to 00:00:11 UTC on 2026-12-22 (15 cores, 48 GB), the same
make call as runs 021 and 023. In the same shell, ``make
signoff-release SIGNOFF_JOBS=8`` then ran the release bars on this
build folder. Against run 023 (commit ad5498c):

- flow/cts.tcl gives each early group of registers within 60 um its own
  leaf buffer at the group's centre (256701f, tried in run 024);
- the A0 bench holds the three hazards of design review R3-1 in
  test=loops, and signoff/downham_dsp.toml plants one fault for each
  (tests/faults/);
- eco/a1.patch specifies the A1 saturation-flag window by cycle from
  E4 and its bench checks it with and without stalls (RTL hunks
  unchanged);
- make signoff also runs ``make speed-gap`` and ``speed-gap-bad``, the
  func-mode setup at 130 MHz on the final database (scripts/speed_gap.tcl).

Verdicts: **SIGNOFF PASS downham_dsp** (29 checks passed; lock, frozen,
rebuilt, levels and record not applicable) and **SIGNOFF PASS
downham_dsp_a1** (29 passed; lock, rebuilt, levels, faults and record
not applicable). Every own check passed on the design and failed on its
bad input, the XOR passed, and the make call ended with status 0. The
release bars are given below.

Stages
------

Every stage up to the final database gave the same figures as run 024,
which ran the tree stage on from run 023's placement at six threads.

===================  ==========================================================  =================
Stage                Result                                                      Ended (UTC)
===================  ==========================================================  =================
Synthesis,           as run 023 (60,569 cells without ABC buffers; 75,954        21:59
floorplan,           placed, 53.9% of the L; spares 2.29%, farthest cell
placement            142.9 um)
Clock tree           266 leaf buffers over four rounds (212, 45, 6, 3); 205      22:07
                     hold cells (41 on 27 SRAM input pins); setup +0.012, hold
                     +0.035 slow, +0.030 fast
Global route         0 overflow; -0.096 ns (1 endpoint) after repair, hold       22:10
                     +0.050 fast; 243 diodes
Detailed route       1 violation after the first pass                            22:41
Route repair         1 supply stack in a short taken out, antenna nets 34, 1,    22:50
                     0; 318 diodes; 0 violations
Timing ECO           pass 1: extracted -0.027 ns (TNS -0.041), fast hold         23:04
                     -0.006, 2 slew misses, 1 net open in the extraction
                     (spare_island_62.tied_low); 84 cells added, 24 resized or
                     moved, 232 nets routed again, antennas 12, 0; pass 2:
                     extracted +0.077 ns, 0 open nets, nothing missed,
                     database unchanged
Final, GDS           flow extraction: slow setup +0.095, slow hold +0.151,       23:07
                     fast setup +2.768, fast hold +0.032 ns
===================  ==========================================================  =================

A0 sign-off
-----------

``signoff run signoff/downham_dsp.toml -D build=build/flow -j 8
--record``, 23:07 to 23:43 UTC (DRC 2,093 s). Every check passed:

====================  =====================================================================
Check                 Figure (sign-off's own lines)
====================  =====================================================================
setup, func           slow +0.077068 ns (TNS 0), mac_lane_1.e4_accumulator_select[1] to
                      saturation_registered; typical +2.0069 ns; fast +2.7356 ns
setup, shift          slow +6.0529 ns, typical +7.0567, fast +7.6129 (register paths)
hold, func and shift  slow +0.14531 ns, typical +0.06257, fast +0.025336 ns (TNS 0), each
                      at the scan path spare_island_01.flop_1/Q to
                      dma_engine.buffer[3][26]/SCD
recovery, removal     slow +2.1346 ns, +1.1302 ns
electrical            0 pins over at every corner; slow slew 0.5115 ns at wide_table_low
                      A_DIN[14] (at most 0.5952), capacitance 254.1 fF at
                      alu_lane_0.e3_result[14]/Q (at most 300), fanout 8 (at most 8)
clocks                clock slew 107.8 ps (at most 150) at
                      wide_decode.d3_instruction[10]/CLK, typical, 0 of 7,094 pins over;
                      core_clk port skew 0.12134 ns slow (at most 0.5)
parasitics            3 of 3 corners
drc                   0 violations
lvs                   clean: 208,602 instances, 79,077 nets, 217 ports compared
ir                    VSS 0.10667% (1.28 mV), VDD 0.080833% (0.97 mV), at most 3%
power                 67.39 mW at the typical corner on the workload (clock 31.20 mW)
routing, antenna      0 violations, 0 of 79,059 nets open, 0 shorts, 0 antenna nets
placement, macros     78,804 instances placed; cell area 1,174,708 um2 (42.6% of the box)
bench, coverage,      lines 98.7%, branches 98.1%, mutants 93.3% and 95.0% (control)
mutants, gatesim
faults                3 of 3 caught by bench test=loops (held_missing_predicate_hold,
                      wide_copy_missing_bank_stall, wide_read_while_running)
all other checks      pass
====================  =====================================================================

Flow against sign-off on the same database: func slow setup +0.095
against +0.0771 ns (18 ps); func fast hold +0.032 against +0.0253 ns
(7 ps); func slow hold +0.151 against +0.1453 ns.

Worst setup path (func, slow), the accumulate-saturate loop of lane 1,
abridged::

    2.6625 ^ mac_lane_1.e4_accumulator_select[1]$_DFF_PN0_/CLK
    3.0714 ^ mac_lane_1.e4_accumulator_select[1]$_DFF_PN0_/Q
    4.3576 ^ fanout41427/X (sg13g2_buf_2), 1.28 ns of slew on 404.7 fF, fanout 8
    ...     three more placement buffers, then 22 cells
   10.2765 ^ mac_lane_1.saturation_registered$_DFF_PN0_/D
    0.0771   slack (MET)   (uncertainty 0.26, setup 0.3630)

Run 023's worst path, the register-index operand into lane 1, now reads
+0.143 ns in the flow's extraction (below).

Operand buses (scripts/operand_paths.tcl of commit 544573a on this
run's final database, flow extraction, slow; the wire sums count bus
nets, which the script of earlier runs missed):

================  =========  ======  =========
Bus               Slack ns   Stages  Wire um
================  =========  ======  =========
X to lane 0       +1.731     9       2,235.9
X to lane 1       +2.120     10      2,519.1
X to RF           +1.466     13      2,655.8
Y to lane 0       +1.468     14      2,883.0
Y to lane 1       +1.856     13      3,310.9
Y to RF           +1.537     15      2,605.1
RF to lane 0      +1.016     13      2,708.7
RF to lane 1      +0.947     13      2,901.1
RI to lane 0      +0.159     19      5,639.6
RI to lane 1      +0.143     23      4,485.9
================  =========  ======  =========

Own checks
----------

All passed on the design, and each bad input failed as it must (as
listed in run 021, and speed-gap-bad on a missing SPEF and on
constraints with three copies of the period where four are expected).
scripts/check_clocks.tcl on the final database: core_clk spreads
**0.360 ns** at the slow corner (wide_decode.d3_instruction[3] at 2.528
ns to spare_island_17.flop_0 at 2.888 ns) and **0.201 ns** at the fast
corner, against the own 0.50 ns (run 023: 0.352 and 0.205 ns);
insertion 2.528 to 2.888 ns slow, 1.085 to 1.286 ns fast (3.5 allowed).

A1
--

eco/respin.tcl on A0's final database: 12 spares used, 28 nets touched,
208,602 cells before and after; the tie-highs 67.0 to 101.6 um from
their loads; the flag flop 78.0 um from the status logic; the lanes'
494.2 and 739.8 um flag inputs each in three stages (last stages 199.5
and 240.0 um); 0 router violations, 0 antenna nets. The respin's own
session reads the ACS recursion at +1.020 ns, no timed path through the
tie_in loads, +3.407 ns into the flag, +4.702 ns from it and +0.243 ns
of fast hold into it. Its placement estimate of the whole design read
-0.208 ns at the slow corner (run 023: +0.105 ns); extracted, the A1
layout reads +0.069 ns (below).

``signoff run signoff/downham_dsp_a1.toml -j 8 --record``, 23:23 to
23:58 UTC: every check passed, among them frozen (0 changes to ports,
clock tree, placement, base layers, pins, pin order, outline, TopVia1,
TopMetal1), goals cells_added, cells_removed, cells_moved and
cells_resized 0, setup func slow +0.068823 ns
(mac_lane_1.e5_destination[1] to address_unit_1.areg_pending_value[14]),
hold func fast +0.025343 ns, clock slew 107.8 ps, antenna 0 nets, DRC 0,
LVS clean (208,602 instances), IR 0.10667% (VSS), equivalence with the
patched RTL's synthesis. Its bench runs the window program of the A1
interface text in test=acs_saturation.

XOR and views
-------------

``make xor``: 0 um2 on each of the 11 layers through Cont that the
layouts hold. PASS. ``make views`` and ``make views-a1`` built the
twelve views of each revision; the typical view reads setup +2.042 ns
and hold +0.072 ns.

Setup at 130 MHz
----------------

``make speed-gap`` (part of make signoff) timed this run's final A0
database in the func mode at the slow corner with the flow's slow
extraction, core_clk at 7.692 ns, the setup uncertainty of 0.26 ns, the
5% derates and every port budget at its ns value. The three bounds that
the constraints hold to one core_clk period (reset pins and clock
crossings) follow the period; none fails. On run 023's layout the same
script at 8.547 ns read sign-off's +0.1093 ns on sign-off's path, and
here its worst path, -0.778 ns, is sign-off's worst path (+0.0771 ns)
less the 0.855 ns of the period.

    speed_gap total: WNS -0.7779 ns, TNS -86.400 ns, 344 failing endpoints of 19883

Each endpoint counts in the class of its worst path, matched in the
order of the table by start and end instance names (the patterns are in
the report), so the classes add up to the total. The table gives each
class's own worst path too, which can end at an endpoint that another
class owns. At 8.547 ns every class reads 0.855 ns better.

==============================  =========  =======  ========  ========
Class                           Endpoints  Failing  TNS (ns)  Worst
                                                              path (ns)
==============================  =========  =======  ========  ========
X memory to lane 0              0          0        0         +0.876
X memory to lane 1              0          0        0         +1.265
Y memory to lane 0              1          0        0         +0.613
Y memory to lane 1              0          0        0         +1.001
Register file to lane 0         6          0        0         +0.161
Register file to lane 1         1          0        0         +0.092
Register index to lane 0        92         16       -4.588    -0.696
Register index to lane 1        102        26       -7.295    -0.712
ACS recursion                   709        0        0         +0.368
Accumulate-saturate loop        118        66       -30.157   -0.778
Program and wide-table fetch    933        5        -1.261    -0.676
Other macro paths               484        0        0         +0.243
Ports                           328        18       -1.114    -0.134
Other                           17,109     213      -41.985   -0.776
Total                           19,883     344      -86.400   -0.778
==============================  =========  =======  ========  ========

The worst path of each class is given in the following table. Wire is
the summed half-perimeter of the path's nets, and the weakest driver is
the stage with the worst output slew. Insertion is the clock arrival at
the launch and capture clock pins, levels counts the tree buffers above
each, and the derate cost is what the 5% derates add on the tree
buffers that launch and capture do not share (after pessimism removal).

==========================  ======  ======  =====  =================================  ===============  =======
Class, worst path           Slack   Stages  Wire   Weakest driver (slew, load,        Insertion        Derate
                            (ns)            (um)   fanout)                            launch/capture   cost
                                                                                      (ns, levels)     (ns)
==========================  ======  ======  =====  =================================  ===============  =======
X to lane 0: read_data[31]  +0.876  9       2,236  the register's Q, sdfrbpq_1        2.721 (19) /     0.254
to e2_alu0_operand_a[31]                           (1.337 ns, 212.3 fF, 3)            2.364 (13)
X to lane 1: read_data[18]  +1.265  10      2,519  a221oi_1 (0.859 ns, 40.7 fF, 1)    2.719 (19) /     0.260
to e2_mac1_operand_b[2]                                                               2.473 (19)
Y to lane 0: read_data[26]  +0.613  14      2,883  the register's Q, sdfrbpq_1        2.772 (19) /     0.262
to e2_alu0_operand_b[26]                           (1.089 ns, 172.6 fF, 5)            2.467 (14)
Y to lane 1: read_data[26]  +1.001  13      3,311  the register's Q (as above)        2.772 (19) /     0.262
to e2_mac1_operand_b[10]                                                              2.467 (19)
RF to lane 0: entry[9][14]  +0.161  13      2,709  the register's Q, sdfrbpq_1        2.700 (19) /     0.255
to e2_alu0_operand_b[14]                           (1.409 ns, 226.0 fF, 7)            2.407 (13)
RF to lane 1: entry[9][14]  +0.092  13      2,901  the register's Q (as above)        2.700 (19) /     0.258
to e2_mac1_operand_b[14]                                                              2.468 (19)
RI to lane 0: b_mac0[7] to  -0.696  19      5,640  fanout41433 buf_2 (0.746 ns,       2.681 (17) /     0.160
e2_mac0_operand_a[4]                               233.7 fF, 9)                       2.466 (19),
                                                                                      6 shared
RI to lane 1: b_mac1[6] to  -0.712  23      4,486  o21ai_1 (0.895 ns, 58.0 fF, 1)     2.669 (17) /     0.160
e2_mac1_operand_a[3]                                                                  2.472 (19),
                                                                                      6 shared
ACS: lower_metrics[1] to    +0.368  34      1,416  o21ai_1 (0.636 ns, 40.3 fF, 2)     2.603 (14) /     0.133
path_metrics[179]                                                                     2.353 (14),
                                                                                      5 shared
Accumulate loop: lane 1     -0.778  25      5,998  fanout41427 buf_2 (1.284 ns,       2.662 (18) /     0.255
e4_accumulator_select[1]                           404.7 fF, 8)                       2.430 (19)
to saturation_registered
Fetch: d1_pc[9] to          -0.676  11      2,802  nor2b_1 (1.460 ns, 113.8 fF, 1)    2.653 (19) /     0.228
wide_table_low A_REN                                                                  1.929 (13)
Macro: address_unit_1       +0.243  25      2,330  nand4_1 (1.297 ns, 72.1 fF, 1)     2.677 (19) /     0.081
slot_pointer[2] to                                                                    2.428 (19),
x_memory_bank0 A_DIN[4]                                                               13 shared
Ports: sram_req_ready to    -0.134  9       758    nor2_1 (0.874 ns, 67.3 fF, 7)      capture only,    none
dma_engine.skid_addr[0]                                                               2.515 (17)
Other: mac_lane_1           -0.776  13      2,288  nand3_1 (1.397 ns, 100.6 fF, 1)    2.778 (19) /     0.261
e5_destination[1] to                                                                  2.448 (19)
address_unit_1
areg_pending_value[14]
==========================  ======  ======  =====  =================================  ===============  =======

A driver's slew is that of its output at the slow corner with the flow's
extraction, the larger of rise and fall, and its load is the net's wire
and pin capacitance, each counted once. It is neither the stage delay
nor an input slew. Timed again on this database after the constraints
took the period from CORE_CLK_PERIOD, every class gave the same driver,
slew and load, and sign-off's own report of the worst func path at 8.547
ns lists fanout41427/X with 404.6962 fF and 1.2843 ns. Of the loads,
wire makes up most (fanout41427 378.5 of 404.7 fF, fanout41433 212.3 of
233.7 fF, the register outputs 158 to 206 fF). These figures lie within
the cells' limits (2.507 ns, 600 fF at an sg13g2_buf_2 output, 300 fF at
an sdfrbpq_1 output). The electrical line of the sign-off table above
names the pin nearest its limit, an SRAM data input allowed 0.5952 ns,
not the largest slew.

The failing endpoints fall into a few groups. In the accumulate loop, 63
of its 66 are e4_accumulator_select to e5_result within a lane. In the
fetch class, d1_pc to the wide table's read enable fails by 0.676 ns
(the D1 read of R3-1), and the wide table's read data reaches
program_control's skid clock gate at -0.215 ns and program memory banks
0 and 1 at -0.178 and -0.072 ns. Among the others,
data_memory.bank_stall to the register file (52 endpoints, -0.650 ns)
and wide_decode's d3_form and held to the address units' store and step
registers (59 endpoints, to -0.726 ns) lead. Paths whose launch
and capture share no tree buffer pay about 0.26 ns of the derate on the
tree; the register-index paths, which share six levels, pay 0.16 ns.
The core tree has 13 to 19 levels above these registers, 2.35 to 2.78
ns of insertion at slow, and takes 31.20 of the 67.39 mW.

Release bars
------------

``make signoff-release SIGNOFF_JOBS=8`` on this build folder, each
revision with an --out of its own (build/signoff-release/downham_dsp
and downham_dsp_a1):

00:00 to 00:14 UTC. **SIGNOFF PASS downham_dsp** (30 checks passed;
lock, frozen, rebuilt and levels not applicable) and **SIGNOFF PASS
downham_dsp_a1** (30 passed; lock, rebuilt, levels and faults not
applicable), each with nothing open. Their record check compares the
figures with the runs/signoff.csv that the recorded runs above had just
written in this clone, so it holds them to the same build; the three
faults were caught again. Sign-off notes that the project is over 3 GB,
so the fault copies left out 154 built files of over 1 MB, which the
bench faults do not read.

Not run here: the fast-corner hold at 130 MHz, and CI (run separately,
README).

runs/signoff.csv holds the recorded figures of both sign-off runs, and
runs/layout.png is this run's A0 GDS.
