.. ------------------------------------------------------------------
.. 016_clean_clone_signoff.rst     one make signoff from a clean clone
.. ------------------------------------------------------------------

Run 016: make signoff from a clean clone
========================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a fresh clone of commit
c63ada3, with build/ linked to an empty folder, from 00:24 UTC. One make
call built A0 from synthesis to the GDS (the timing ECO included), then
ran side by side A0's sign-off with --record and its views, the own
checks with their bad inputs, and the A1 respin with its sign-off and
views, then the A0 to A1 XOR. Twelve threads for every flow stage.

The RTL is that of commit 094c957 (unchanged since run 014). Against run
014 the flow has the routing-layer RC fitted to the kit's extraction
(run 015), the clock-tree feeds at the macros' open ends (run 017), and
the timing ECO's estimate of the nets it creates (commit b35b7e2).

A first start at commit cf1b47d (before the tree feeds) stopped in the
clock-tree stage: on this placement a tree net drove more than eight
sinks, and the fanout split, run for the first time, looked for its new
net by the name it had given, to which insert_buffer appends a number.
Commit c63ada3 finds it from a load; the second start is this run.
Another start, at commit 4937cca with the platform's layer RC, was
stopped in its clock-tree stage when run 015 found the RC fault.

Stages
------

===================  ==========================================================  =================
Stage                Result                                                      Ended (UTC)
===================  ==========================================================  =================
Synthesis            60,569 cells without ABC buffers (as run 014, same RTL)     00:27
Placement            75,954 cells, 53.9% of the L; spares 2.29%, farthest cell   00:46
                     142.9 um; ACS island 68.8 um from its tie_in loads;
                     WNS +0.044 ns (placement estimate)
Clock tree           5 tree nets cut at open ends, 5 far buffers fed anew,       00:55
                     4 fanout splits, 40 balance buffers; 405 hold cells
                     (55 on 32 SRAM input pins); WNS 0.000, hold +0.028 fast
Global route         0 overflow; -0.977 ns before repair, -0.068 ns (1           01:10
                     endpoint) after; hold +0.044 fast; 266 diodes
Detailed route       first pass: 1 violation, 39 antenna nets                    02:03
Route repair         0 violations, 0 antenna nets, 345 diodes; one supply stack  02:25
                     in a short with a signal net taken out
Timing ECO           extracted -0.329 ns (TNS -0.382), fast hold -0.060, 2 slew  03:03
                     misses; session +0.014 ns; 113 cells added, 5 resized,
                     230 nets routed again, 0 violations, antennas 12, 1, 0
                     over three rounds
Final                flow extraction: func slow -0.230 ns (1 endpoint), func     03:12
                     fast hold -0.034 ns (TNS -0.044), shift met
===================  ==========================================================  =================

The global-route estimate read -0.068 ns where the extraction of the
routed layout, before the ECO, read -0.329 ns (run 014: +0.031 against
-1.005). Over all endpoints the extraction's slack was 0.157 ns better
than the estimate at the median; the worst single endpoint was 0.605 ns
worse (``make rc-correlation`` on this run's databases, flow of commit
5482d90).

A0 sign-off
-----------

``signoff run signoff/downham_dsp.toml -D build=build/flow -j 8
--record``, from 03:13 to 04:35 UTC. Verdict SIGNOFF FAIL: the pending
row of run 014 for slew (electrical) had nothing left to cover, which
sign-off counts as a failure ("nothing fails under the pending row
downham_dsp:electrical: remove the row"); the row is now removed. The
rest, by check:

====================  ======  =====================================================================
Check                 Result  Figure (sign-off's own lines)
====================  ======  =====================================================================
slack                 open    setup func slow -0.22966 ns, operand_stage.b_alu1[6] to
                              e2_alu1_operand_a[3], 1 of 14,671 endpoints; hold func fast
                              -0.034198 ns, acs_unit.held.held_decisions[11] to survivor_memory
                              A_DIN[15], 2 of 14,648 endpoints (shift fast the same); all else met
clocks                open    clock slew 220.17 ps (at most 150) at
                              operand_stage.e2_alu1_destination[1]/CLK, 8 of 7,094 pins,
                              typical corner
electrical            fail    only the stale pending row; slew, capacitance and fanout met (worst
                              slew 0.519 ns against 0.595 at wide_table_low A_DIN[11])
drc                   pass    0 violations
lvs                   pass
ir                    pass    0.097% (1.16 mV) at 67.2 mW
antenna, routing      pass    0 router violations
equiv, crossings      pass
bench, coverage,      pass    lines 98.8%, branches 98.3%, mutants 93.3% and 95.0% (control)
mutants, gatesim
all other checks      pass    placement, macros, grid, power, corners, parasitics, sdc,
                              constrained, exceptions, rtl, structure, size, design
====================  ======  =====================================================================

The clock slew misses are new: the registers behind operand_stage's
alu1 clock gate hang on the gated tree's upper buffers, one of them 1,000
um from its registers (e2_alu1_destination[3] at (1186, 1142) on a
buffer at (1632, 597) in the tree stage of this placement).

Flow against sign-off on the same database: setup func slow -0.230
(flow) against -0.2297 ns (sign-off); hold func fast -0.034 against
-0.0342 ns.

Worst setup path (sign-off, func, slow): operand_stage.b_alu1[6] to
operand_stage.e2_alu1_operand_a[3], the register-index operand into lane
1, 16 stages and 3,626 um of wire. Its data leaves through a sg13g2_inv_1
on 175 fF (1.09 ns slew) and crosses a sg13g2_nand3_1 on 97 fF (1.33 ns)
and a sg13g2_a221oi_1 at 0.81 ns: single-drive cells on long wires that
the ECO's first pass changed and timed from its estimate.

Worst hold path (fast): acs_unit.held.held_decisions[11] to
survivor_memory A_DIN[15], -0.034 ns, through one delay cell; the SRAM
is clocked 0.31 ns after the register.

Operand buses (``make operand-paths``, flow extraction, slow):

================  =========  ======  =========
Bus               Slack ns   Stages  Wire um
================  =========  ======  =========
X to lane 0       +1.835     10      2,615
X to lane 1       +2.053     10      1,468
Y to lane 0       +1.267     14      2,182
Y to lane 1       +1.979     13      2,610
RF to lane 0      +0.910     13      1,884
RF to lane 1      +1.003     12      1,847
RI to lane 0      +0.410     23      2,922
RI to lane 1      -0.230     16      3,626
================  =========  ======  =========

Own checks
----------

All pass, each with its bad input failing, except the clock check:
core_clk spreads 0.643 ns at the slow corner (2.507 to 3.151 ns, from
acs_unit.held.held_metrics[110] to data_memory.b_load0_register[3])
against the own 0.50 ns; insertion is within 3.5 ns at both corners
(run 014: to 3.899 ns), and the fast corner's spread is 0.262 ns. The
earliest registers are acs_unit's, which run 017 found early after
routing where the tree's estimate had them balanced.

A1
--

The respin (eco/respin.tcl of commit c63ada3 on A0's final database)
used 8 spares and touched 20 nets, with 208,588 cells before and after:
the four compare-select tie_in nets moved to the ACS island's tie-highs,
67.0 to 101.6 um from their loads, and the saturation flag built in
spare_island_16, 79.2 um from the status logic, with 494 and 740 um of
input wire from the two lanes. The router left no violation and one
antenna net, which the script reported but did not stop on.

``signoff run signoff/downham_dsp_a1.toml -j 8 --record``, from 03:47
to 05:13 UTC. Verdict SIGNOFF FAIL (no pending row of A1's name):

====================  ======  =====================================================================
Check                 Result  Figure (sign-off's own lines)
====================  ======  =====================================================================
frozen                pass    ports, clock tree, placement, base layers, pins, pin order, outline,
                              TopVia1 and TopMetal1: 0 changes; 37 nets routed again
goals                 fail    cells_added 4 (at most 0); cells_removed, cells_moved and
                              cells_resized 0
antenna               fail    mac1_saturated on Metal4 at spare_island_16.nor2_0/B, ratio 323.59
                              (at most 200)
slack                 fail    setup func slow -0.23016 ns at 1 of 14,672 endpoints, hold func fast
                              -0.034214 ns at 2 of 14,649: A0's misses, unchanged
clocks                fail    clock slew 220.17 ps at 8 of 7,094 pins, as A0
equiv, bench,         pass    equivalence of the A1 layout with the patched RTL's synthesis;
coverage, mutants,            lines 98.8%, branches 98.3%, mutants 93.3% and 95.0%
gatesim
drc, lvs, ir          pass    DRC 0, LVS clean, IR 0.097% (1.16 mV) at 67.0 mW
all other checks      pass    electrical, crossings, routing, placement, grid, power, sdc, ...
====================  ======  =====================================================================

The count of 4 added cells is not understood: the two final databases
hold the same 208,588 instance names with the same masters, and the
netlists that sign-off wrote for the frozen check list the same 208,579
standard cells. Those netlists differ only in nets: four new nets named
tie_in_*_released, which the respin gives the four tie-low cells whose
loads it moves, and the renamed outputs of spare_island_16's gates.
The frozen check's own dumps of the start and final layouts
(frozen/start.txt and final.txt, 208,588 instances each) are identical.
Two guesses, neither tested: sign-off counts the four tie-low cells
whose outputs moved to new nets, or the four logic spares of
spare_island_16 (nor2, nand2, or2 and the flop) that now drive loads;
sign-off's help lists the figure without its definition.

XOR
---

``make xor`` (scripts/gds_xor.py) on the A0 and A1 GDS: every one of the
11 layers through Cont that the layouts hold (Activ, GatPoly, Cont,
pSD, DigiBnd, SRAM, NWell, TEXT, Recog.diode, prBoundary and the SRAM's
235/4) XORs to 0 um2 and 0 shapes; 26 metal and via layers are left out
by design. 68.5 s on 15 threads. PASS.

``make views`` and ``make views-a1`` built the twelve hand-off views of
each revision (GDS, LEF, netlists with and without supply pins, Liberty
and SPEF at the slow, typical and fast corners, func and shift SDC);
the typical view read setup +1.874 ns and hold +0.099 ns for both.

The make call ended with status 2 at 05:19 UTC, from the two sign-off
verdicts and the own clock check; every other step passed.
