.. ------------------------------------------------------------------
.. 038_closing_run.rst     make signoff of 640e2c1
.. ------------------------------------------------------------------

Run 038: make signoff of 640e2c1, hold repaired one corner a session
====================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh clone of commit
640e2c1 with an empty build folder, started at 00:12 UTC on 2026-12-23.
Run 037 (runs/037_fast_hold_eco_trial.rst) and CI ran beside it until
03:19. At 01:46, before any sign-off step, the clone was fast-forwarded
to commit 4f965c0, which changes only signoff/pending (the hold row of
run 036 removed) and a run record; no flow stage reads either file.

Flow
----

Up to the routed database the run repeated run 036 line for line, as
the thread count was the same (placement -0.813 / -17.269 ns, tree after
repair -0.386 / -0.392 ns, global route repaired to -0.024 ns with no
overflow, 45 antenna nets after the first route and 368 diodes, 0
router violations). The timing ECO of 640e2c1:

====  ===========  ================================  ================================
Pass  Session      Extracted (setup / hold, ns)      Result
====  ===========  ================================  ================================
1     slow+fast    slow -0.382 / +0.098,             13 cells added, 73 resized or
      func         fast +1.963 / -0.006              moved, 318 nets routed again,
                                                     4 antenna nets mended;
                                                     session: +0.125 / +0.030
2     slow+fast    slow +0.020 / +0.175,             nothing missed
      func         fast +1.982 / +0.023
2     slow func    +0.020 / +0.108                   nothing missed
2     fast func    +2.112 / -0.033 (TNS -0.250)      60 hold buffers, 120 nets
                                                     routed again, 0 violations;
                                                     session: +0.030
3     slow+fast    slow +0.020 / +0.175,             nothing missed
      func         fast +1.982 / +0.030
3     slow func    +0.020 / +0.175                   nothing missed
3     fast func    +2.111 / +0.030                   nothing missed
3     fast shift   +6.036 / +0.030                   nothing missed
====  ===========  ================================  ================================

The final stage, one corner a session: setup +0.020 ns slow, hold
+0.021 to +0.022 ns fast (func and shift), +0.175 ns slow. The stage
ended at 03:23 UTC. runs/038_layout.png is this run's routed A0 layout,
drawn from its GDS by flow/gds_image.py.

A0 at 130 MHz
-------------

``signoff run signoff/downham_dsp_130.toml -D build=build/flow -j 6
--record``, 03:23 to 04:37 UTC: **SIGNOFF PASS downham_dsp_130**, 29
checks passed; lock (the clone has no locked copy beside it), frozen,
rebuilt, levels and record not applicable. Figures:

- setup +0.020327 ns func slow (typical +1.456, fast +2.062; shift slow
  +2.975 ns); hold +0.022204 ns fast, +0.071813 typical, +0.174831 slow,
  func and shift alike; 42,226 timed endpoints, 10 exceptions;
- 59,816 logic cells (ceiling 64,000), 7,506 registers, 79,625 placed
  cells, cell area 1,213,028 um2, die 2,497.92 x 1,784.16 um
  (4,456,688.9 um2);
- power 83.38 mW at the typical corner on the workload at 7.692 ns,
  clock 36.94 mW; IR drop 0.081% VSS, 0.068% VDD;
- clock slew 86.3 ps (typical), port skew 0.177 ns (core_clk),
  mean core_clk arrival 1.903 ns slow;
- 0 router violations, 0 DRC violations, 0 antenna nets, LVS clean;
  lines 98.83%, branches 98.05%, mutants 96.7% (29 of 30) and 95.0% (19
  of 20), the two survivors being those of signoff/pending.

A0 at 117 MHz
-------------

``signoff run signoff/downham_dsp.toml -D build=build/flow -j 6
--record``, 04:37 to 06:00 UTC on the same database (A1's runs beside
it): **SIGNOFF PASS downham_dsp**, 29 checks passed, the same five not
applicable. Setup +0.875326 ns func slow at 8.547 ns
(wide_decode.held_unit0 to address_unit_0.slot_store_data[31]; typical
+2.311, fast +2.917 ns), hold +0.022204 ns fast, +0.071813 typical,
+0.174831 slow; power 76.31 mW on the workload (clock 33.45 mW); IR
drop 0.073%; mutants 96.7% and 95.0% with the same two survivors.

Own checks
----------

make speed-gap on the final database (func, slow, 7.692 ns): WNS
+0.0203 ns, 0 failing of 21,112 endpoints. By class (end WNS, ns): X
and Y memory to the lanes +1.023 to +1.595 (path WNS), register file
+0.143 and +0.139, register index +0.090 (lane 0) and +0.032 (lane 1),
ACS recursion +1.023, accumulate loop +0.139, program and wide-table
fetch +0.197 (path), other macro paths +0.280, ports +0.397, other
+0.020. The worst paths' clock parts read a derate cost of 0.126 to
0.172 ns on 1.2 to 1.9 ns of unshared tree.

check-clocks failed on core_clk_spread at slow, 0.691 ns
(acs_unit.lower_metrics[14] at 1.741 ns to
host_interface.engine.memory_request_data[10] at 2.432 ns), as in run
036 on the same tree; the fast spread is 0.389 ns; 7 to 10 levels on
core_clk, 5 to 6 on host_clk (spread 0.180 ns slow); and it failed on
its bad input. Every other own check passed and failed on its bad
input: reset-xcheck, check-floorplan (54.7% of the L, spares 2.30%,
farthest cell 142.7 um from one of 71 islands), macro-paths,
scan-shift, power-sources-check, reset-sources, route-report-bad,
xor-bad, speed-gap-bad and cycle-exact (every port equal to release 1.2
at every edge in all twelve runs at both periods; the delayed-fetch
patch fails it).

A1
--

The respin (eco/respin.tcl, spares only) on the final A0 database of
commit 640e2c1 ran at 03:23 UTC beside A0's sign-off. The first A1 sign-off run, downham_dsp_a1_130, failed
the antenna check on one net, mac1_saturated_repeat_1 on Metal3 at
spare_island_48.inverter_3/A (ratio 224.30 against 200), a repeater
stage of 282.7 um from spare_island_69 that the respin's own router
check had passed, and its power and ir checks stopped with "power.workload
is plusargs, or one of the bench's runs": the configuration named the
workload test=workload, while the A1 bench's runs carry the patched
cases (test=workload,cases=cases). The A1 branch was stopped at about 04:14.

Commit 59f06b7 aims the flag's repeater stages at 200 um and gives the
A1 130 MHz workload as plusargs. A1 was built again from run 038's A0
database in a fresh clone of 59f06b7, whose build folder shares run
038's A0 folder and starts from a copy of its A1 folder (``make -o
build/eco/patched.stamp -o build/eco/synth/downham_dsp.v eco-final``,
so that the patched copy and its synthesis, whose inputs did not
change, were kept): each flag leaves its lane through a spare inverter
16.5 um (mac0_saturated) and 19.6 um (mac1_saturated) from its
register, then runs 896.6 and 1,004.9 um in six stages each to the NOR2
in spare_island_16, the stages between spares at most 238.4 um and the
last ones 196.6 and 265.4 um long, as in the first respin; 0 router violations
and 0 antenna nets by the router's check; 20 spares used, 42 nets
touched, 203,245 cells before and after; the respin's placement
estimate reads +3.80 and +3.82 ns through the two flags and +0.238 ns
of fast hold into the flag. The A1 scan chains flushed (make
scan-shift). Both A1 sign-off runs started at 04:58 UTC, side by side;
by 05:05 both had passed design, size, structure, placement, antenna,
grid, crossings and bench. At about 05:25 the kernel killed the
downham_dsp_a1_130 run for want of memory (dmesg: "Out of memory:
Killed process 18553 (python3)", 8.6 GB resident), while three sign-off
runs were in their DRC step with about ten KLayout processes between
them; by then it had also passed frozen, power (the plusargs workload)
and routing. Its orphaned DRC processes were stopped and the run was
started again at 05:59, when A0's 117 MHz run was in its last check.
``signoff run signoff/downham_dsp_a1.toml -j 5 --record`` (04:58 to
06:30 UTC): **SIGNOFF PASS downham_dsp_a1**, 29 checks passed; lock,
rebuilt, levels, faults and record not applicable. Setup +0.875328 ns
func slow, hold +0.022208 ns fast (+0.071817 typical, +0.174831 slow);
power 76.03 mW (clock 33.43 mW); frozen: 0 changes to ports, clock
tree, placement, base layers, pins and pin order against A0's final
database; goals cells_added, cells_removed, cells_moved and
cells_resized 0 (79,625 placed cells); 0 antenna nets; equiv: 91 of 91
outputs and 7,513 of 7,513 registers proved equal to the patched RTL's
synthesis.

``make xor XOR_REPORT=build/eco/reports/xor_a0_a1.txt`` in the A1 clone
(06:05 UTC, 72 s on 15 threads): 0 um2 on each of the 11 layers through
Cont that the layouts hold (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM,
NWell, TEXT, Recog.diode, prBoundary, 235/4); PASS gds_xor. The run's
own ``make xor`` in the A0 clone compares A0 with the first, failed A1
respin and is not the figure of record.

Hand-off views: A0's by the run's own ``make views`` (06:00 to 06:05
UTC), A1's by ``make views-a1`` in the A1 clone (06:30 to 06:34), 13
files each (GDS, LEF, netlists with and without supply pins, Liberty
and SPEF at the slow, typical and fast corners, func SDC of each grade
and the shift SDC); the typical view reads setup +1.492 ns and hold
+0.072 ns for both.

``signoff run signoff/downham_dsp_a1_130.toml -j 5 --record``, the
second run (05:59 to 07:31 UTC, beside A0's last 117 MHz check and A1's
117 MHz run): **SIGNOFF PASS downham_dsp_a1_130**, 29 checks passed;
lock, rebuilt, levels, faults and record not applicable. Setup
+0.020329 ns func slow, hold +0.022208 ns fast (+0.071817 typical,
+0.174831 slow); 0 antenna nets; power 83.07 mW on the run "+test=workload
+cases=build/eco/tests/cases +period_ns=7.692" (clock 36.91 mW); goals
passed (no cell added, removed, moved or resized).

The release bars (``make signoff-release``) were not run on this build.
