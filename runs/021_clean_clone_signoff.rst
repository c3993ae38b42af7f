.. ------------------------------------------------------------------
.. 021_clean_clone_signoff.rst     make signoff from a clean clone of 4eb435b
.. ------------------------------------------------------------------

Run 021: make signoff from a clean clone of 4eb435b (release 1.0)
=================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a fresh clone of commit
4eb435b, with build/ linked to an empty folder, from 11:11:51 to
13:55:30 UTC on 2026-12-21 (15 cores, 48 GB). One make call built A0
from synthesis to the GDS, the timing ECO included; then ran side by
side A0's recorded sign-off and views, every own check with its bad
input, and the A1 respin on A0's final database with its recorded
sign-off and views; then the A0 to A1 XOR. Twelve threads for every
flow stage, eight sign-off jobs.

Against run 020 (commit 29146b7) the flow has synthesis run once under
the parallel make (3da6736) and the timing ECO's search for nets that
the extraction finds open (8066d1d); signoff/pending no longer holds
the rows that run 020 met (4eb435b). RTL and every stage input up to
the routed database are those of run 020, and every stage figure up to
the timing ECO repeats run 020's exactly.

Verdicts: **SIGNOFF PASS downham_dsp** (28 checks passed; lock, frozen,
rebuilt, levels, faults and record not applicable) and **SIGNOFF PASS
downham_dsp_a1** (29 passed; lock, rebuilt, levels, faults and record
not applicable). The make call ended with status 2, from the own clock
check alone (core_clk spread at the slow corner, below).

Stages
------

Stage times are those of the stage stamps and result files.

===================  ==========================================================  =================
Stage                Result                                                      Ended (UTC)
===================  ==========================================================  =================
Synthesis            60,569 cells without ABC buffers (sign-off: 60,409 logic    11:13
                     cells, 7,094 registers)
Floorplan, grid      9 macros, 69 spare islands                                  11:15
Placement            75,954 cells, 53.9% of the L; spares 2.29% (24,738 um2),    11:23
                     farthest cell 142.9 um; ACS island 68.8 um from its 8
                     tie_in loads; WNS +0.044 ns (placement estimate)
Clock tree           10 SRAM clock pins each on a buffer beside its capture      11:30
                     leaf; 6 tree nets cut at open ends; 24 far buffers for 39
                     registers, 20 fed from a higher net; 5 mouth buffers fed
                     anew; 4 fanout splits; 219 hold cells (47 on 32 SRAM
                     input pins); setup +0.004, hold +0.032 slow, +0.030 fast
Global route         0 overflow; -0.115 ns (1 endpoint) after repair, hold       11:33
                     +0.050 fast; 261 diodes
Detailed route       41 iterations, 0 violations                                 12:06
Route repair         antenna nets 44, 5, 0; 351 diodes; 0 violations             12:21
Timing ECO           pass 1: slew, capacitance and fanout 0; 1 net open in the   12:33
                     extraction (spare_island_40.tied_low); 38 hold cells, 76
                     nets routed again (the open net with them), 0 router
                     violations, 0 antennas; pass 2: 0 open nets, nothing
                     missed, database unchanged
Final, GDS           flow extraction: slow setup +0.024, slow hold +0.119,       12:38
                     fast setup +2.762, fast hold +0.016 ns
===================  ==========================================================  =================

A0 sign-off
-----------

``signoff run signoff/downham_dsp.toml -D build=build/flow -j 8
--record``, 12:38 to 13:32 UTC (DRC 3,117 s of it). Every check passed:

====================  =====================================================================
Check                 Figure (sign-off's own lines)
====================  =====================================================================
setup, func           slow +0.023591 ns (TNS 0), data_memory.host_read_b_bank[1] to
                      host_interface.engine.outbound_write_data[11]; typical +2.035 ns;
                      fast +2.7523 ns
setup, shift          slow +6.0088 ns, typical +7.0146, fast +7.5971 (register paths);
                      scan_out ports +2.0695 ns at slow
hold, func and shift  slow +0.090252 ns, typical +0.047064, fast +0.008049 ns (TNS 0),
                      each at sram_rsp_valid to dma_engine.response_valid
recovery, removal     +3.3128 ns (slow), +1.0559 ns (slow)
electrical            19 of 19; slow slew 2.47 ns at place32407/A (at most 2.507),
                      capacitance 255.8 fF at _158635_/Y (at most 300), fanout 8 (at most
                      8); 0 pins over at every corner
clocks                clock slew 95.723 ps (at most 150) at
                      wide_decode.d3_instruction[10]/CLK, typical, 0 of 7,094 pins over;
                      core_clk port skew 0.16233 ns (at most 0.5)
parasitics            3 of 3 corners, no partly annotated net (run 020 had one)
drc                   0 violations, 862 KLayout rules
lvs                   clean: 208,556 instances, 78,801 nets, 217 ports compared; 0 opens,
                      0 shorts
ir                    VSS 0.10817% (1.30 mV), VDD 0.084583% (1.01 mV), at most 3%
power                 66.91 mW at the typical corner on the workload (clock 30.71 mW)
routing, antenna      0 violations, 0 opens, 0 shorts, 0 antenna nets
placement, macros     78,545 instances placed; 9 macros; 42.5% of the die's box
bench, coverage,      lines 98.8%, branches 98.3%, mutants 93.3% and 95.0% (control);
mutants, gatesim      fir_macs_per_cycle 2.0, acs cycles x butterflies 4 x 2 = 8
equiv, crossings,     pass
structure, rtl, sdc,
constrained,
exceptions, corners,
grid, size, goals
====================  =====================================================================

Flow against sign-off on the same database (final stage's extraction,
then sign-off): func slow setup +0.024 against +0.0236 ns; func fast
hold +0.016 against +0.0080 ns (8 ps apart); func slow hold +0.119
against +0.0903 ns (29 ps apart, at an input port path whose input delay
follows the tree; not a binding figure).

Worst setup path (func, slow, sign-off's setup.rpt), the data part,
abridged::

    2.8319 ^ data_memory.host_read_b_bank[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    3.8547 ^ data_memory.host_read_b_bank[1]$_DFF_PN0_/Q   309.6 fF, 0.99 ns slew
    ...     15 cells through place33193 (buf_8), _228014_ (nor2_1, 0.87 ns),
            _230463_ (nand4_1), _230474_ (a21oi_1 on 102.5 fF, 1.33 ns slew)
   10.3974 ^ host_interface.engine.outbound_write_data[11]$_DFFE_PN0P_/D
   10.4209   data required time (uncertainty 0.26, setup 0.3546)
    0.0236   slack (MET)

Worst hold path (func, fast)::

    1.0530   input external delay (from the register clock arrival, the
             port budget that follows the tree)
    1.1110 v dma_engine.response_valid$_DFF_PN0_/D  through input39193 (buf_4)
    1.1030   data required time (clock 1.1472, hold time 0.0942)
    0.0080   slack (MET)

Operand buses (``make operand-paths`` on the final database, flow
extraction, slow):

================  =========  ======  =========  ==================================================
Bus               Slack ns   Stages  Wire um    Path
================  =========  ======  =========  ==================================================
X to lane 0       +1.793     9       1,473.9    x_memory_bank0.read_data[31] to e2_alu0_operand_a
X to lane 1       +2.026     9       1,673.7    x_memory_bank1.read_data[2] to e2_alu1_operand_b
X to RF           +1.659     15      1,996.6    x_memory_bank1.read_data[2] to register_file
Y to lane 0       +1.285     14      2,182.0    y_memory_bank1.read_data[26] to e2_alu0_operand_b
Y to lane 1       +1.906     13      2,610.0    y_memory_bank1.read_data[26] to e2_mac1_operand_b
Y to RF           +1.570     15      1,904.1    y_memory_bank1.read_data[26] to register_file
RF to lane 0      +1.061     13      1,883.6    register_file.entry[9] to e2_alu0_operand_b
RF to lane 1      +1.167     12      1,848.0    register_file.entry[6] to e2_alu1_operand_a
RI to lane 0      +0.234     15      4,234.5    operand_stage.b_mac0[7] to e2_mac0_operand_a
RI to lane 1      +0.037     23      4,183.1    operand_stage.b_mac1[6] to e2_mac1_operand_a
================  =========  ======  =========  ==================================================

The register-index operand into the lanes stays the closest of the
operand buses (4.2 mm of wire), as in run 016.

Own checks
----------

Each passed on the design and failed on its bad input, except the
clock check on the design:

- reset-xcheck: pass; fails the design that is never reset.
- check-floorplan: 17 items pass on the placed database; the bad
  floorplan fails on orientation, layers, spare reach and spare area.
- scan-shift: 8 chains (960, 959, 960, 960, 960, 959, 960, 376 flops)
  flush and pattern on the final netlist; a wrong chain length and a cut
  chain fail.
- power-sources-check: 450 feed points a rail on 33 straps, equal to
  signoff/downham_dsp.power.toml.
- reset-sources: 9 macros pass; the enable register reset from the pin
  fails.
- route-report-bad and xor-bad: every bad case fails.
- check-clocks: **FAIL** at the slow corner, core_clk spread 0.582 ns
  (acs_unit.held.held_metrics[110] at 2.302 ns to spare_island_17.flop_0
  at 2.884 ns) against the own 0.50 ns; insertion 2.302 to 2.884 ns
  (3.5 allowed); host_clk 0.164 ns. At the fast corner every item
  passes (core_clk 0.235 ns). The design without a tree and a missing
  database fail. The miss stands in signoff/pending with its attempts.
  Sign-off's own skew figure for the same tree is 0.5546 ns; sign-off
  has no bar on it.

A1
--

eco/respin.tcl on A0's final database: 12 spares used, 28 nets
touched, 208,556 cells before and after.

- Change 1: the four compare-select tie_in nets moved from their
  tie-low cells to the ACS island's tie-highs, 67.0, 86.1, 87.3 and
  101.6 um from their loads.
- Change 2: the sticky flag in spare_island_16 (flop 79.2 um from the
  status logic; nor2, nand2 and or2 within 32.1 um). The lanes' inputs,
  494.2 and 739.8 um long, are each cut into three stages by two spare
  inverters (spare_island_06 and _42 on mac0_saturated, 180.3 and
  178.2 um apart, last stage 199.5 um; spare_island_45 and _32 on
  mac1_saturated, 268.0 and 240.2 um apart, last stage 240.0 um).
- Router: 0 violations, 0 antenna nets (run 016 had one antenna net on
  mac1_saturated).
- Slack, the respin's own session, slow: ACS recursion +1.020 ns before
  and after (acs_unit.path_metrics[1] to path_metrics[171]); no timed
  path through the tie_in loads; into the flag +3.409 ns, through
  mac0_saturated +5.925 ns, through mac1_saturated +5.433 ns; from the
  flag +4.688 ns; fast hold into the flag +0.243 ns.

``signoff run signoff/downham_dsp_a1.toml -j 8 --record``, to 13:53
UTC. Every check passed: frozen (ports, clock tree, placement, base
layers, pins, pin order, outline, TopVia1, TopMetal1: 0 changes);
goals cells_added, cells_removed, cells_moved and cells_resized 0 (run
016: cells_added 4, from the tie-highs that had no net in A0; commit
bc0ae04 gave them nets); setup func slow +0.023404 ns, hold func fast
+0.008044 ns; clock slew 95.723 ps; antenna 0 nets; DRC 0; LVS clean;
IR 0.10825% (VSS); equivalence of the A1 layout with the patched RTL's
synthesis; bench, coverage and mutants on the patched RTL.

Clock groups after routing
--------------------------

``make clock-groups`` on the final database (slow corner, the final
stage's SPEF), after the sign-off runs, to find where the spread comes
from:

===================================  =========  =====  =====  =====  =======  ========
Group                                Registers  Early  Mean   Late   Buffers  Delay
                                                (ns)   (ns)   (ns)   levels   buffers
===================================  =========  =====  =====  =====  =======  ========
free (core_clk_regs)                 3,298      2.458  2.686  2.865  18-19    6-7
acs_unit.unit_clock_gate             368        2.302  2.466  2.611  11-12    0
acs_unit.metric_clock_gate           256        2.590  2.600  2.611  13       4
spare flops (free)                   136        2.549  2.732  2.884  18-19    6-7
all 6,728 registers                  6,728      2.146  2.670  2.884
===================================  =========  =====  =====  =====  =======  ========

(The earliest pins, 2.146 ns, are the wide tables' SRAM clock pins,
which the own check counts apart from the registers.) The 1% and 99%
points of all registers are 2.435 and 2.834 ns, 0.40 ns apart: the
0.582 ns comes from the tails. The early tail is the acs_unit unit
gate's 368 registers, at 11 buffer levels with no delay buffer, 0.22 ns
under the median on average; the late tail is free-tree leaves in the
lower right of the L (x 1,930 to 2,450 um, y 50 to 430 um: spare flops,
register_file and y_memory_bank1 capture registers) at 19 levels. Both
tails lie in the same corner of the outline. Run 022 took up the early tail at the tree stage (runs/022).

XOR and views
-------------

``make xor`` (scripts/gds_xor.py): each of the 11 layers through Cont
that the layouts hold (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell,
TEXT, Recog.diode, prBoundary and the SRAM's 235/4) XORs to 0 um2 and 0
shapes; 26 metal and via layers are left out by design; 22.3 s. PASS.

``make views`` and ``make views-a1`` built the twelve hand-off views of
each revision; the typical view reads setup +2.051 ns and hold +0.064 ns
for both.

runs/signoff.csv holds the recorded figures of both sign-off runs, and
runs/layout.png is this run's A0 GDS (``make layout-image-final``).
