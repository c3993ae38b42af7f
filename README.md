# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 with nine of the kit's SRAM macros in an L-shaped outline, and is
handed to chip integration as one flat hard block, `downham_dsp`. A
metal-only respin (A1) follows the base revision (A0). The design is the
130 MHz grade (core_clk 7.692 ns at the slow corner, 1.08 V, 125 C), to be
signed off at 130 and 117 MHz, A0 and A1 alike. Release 1.2 (commit
e12dff8, 117 MHz) is the signed-off release and still builds from its own
commit; release 2.0 is not declared.

![Routed A0 layout of run 025 (release 1.2), from its final GDS](runs/layout.png)

The routed A0 layout of run 043, the current RTL's, is runs/043_layout.png.

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

Its figures come from run 043, made at commit 609a4d6; the commits after
it change only documents, records and signoff/pending.

Run 043 (runs/042_closing_run.rst) is the closing run of the current
RTL and flow: `make signoff NUM_CORES=12 SIGNOFF_JOBS=6` in a clone of
commit 609a4d6, on a copy of the stages up to the clock tree that run
039 had built from the same inputs and of run 042's routed database
(the record gives why). **SIGNOFF PASS downham_dsp_130** (A0 at 130
MHz): setup +0.0133 ns, hold +0.0230 ns, 60,197 logic cells, 83.0 mW.
**SIGNOFF PASS downham_dsp** (A0 at 117 MHz): setup +0.8683 ns, hold
+0.0230 ns, 76.0 mW (clock 32.8 mW). **SIGNOFF PASS
downham_dsp_a1_130** (A1 at 130 MHz): setup +0.0118 ns, hold +0.0229
ns, cells added, removed, moved and resized 0, 16 spares used, 35 nets
touched, 82.7 mW. **SIGNOFF PASS downham_dsp_a1** (A1 at 117 MHz): setup +0.8668 ns, hold
+0.0229 ns, cells added, removed, moved and resized 0. The A0 to A1 XOR
(`make xor`) is empty on all 11 layers through Cont that the layouts
hold, and the hand-off views of both revisions are built (13 files
each; typical view setup +1.477 and +1.475 ns, hold +0.068 ns). The own checks passed and failed on
their bad inputs, except check-clocks: the core clock spread is 0.570
ns at slow against the own 0.50 ns (signoff/pending). The release bars
(`make signoff-release`) have not been run, and release 2.0 is not
declared. CI (`.ci/run`) passed from a fresh clone of commit 08be9b6
with an empty HOME in 980 s, with nothing else running.

The RTL changed at commit 4ef4065, which mends two defects. LOOP_OVERFLOW
was set one cycle after a fifth LOOP left D3, so an older MOVS saw or
cleared the flag of a younger LOOP; a LOOP now travels to E2 as a special
access of its own kind, and the flag is set as it leaves E2, in program
order with every MOVS of STATUS. A one-word START or HALT of an unknown
space acted; both are now discarded with PACKET_ERROR. The bench run
test=status_order checks both (18 checks fail on the RTL of commit
a7fc049) and runs as an extra bench, because the bench check takes
twelve runs at most. On the current RTL the bench, coverage (lines
98.7%, branches 97.9%) and mutants (96.7% and 95.0%, the same two
survivors) pass, and `make cycle-exact` finds every port equal to
release 1.2 at every clock edge in the twelve runs of design.json at
8.547 and 7.692 ns. The RTL synthesizes to 60,364 cells without ABC
buffers (ceiling 64,000; release 1.2: 60,569).

The new netlist placed the logic differently, and the flow of run 038
no longer closed on it (runs/039_weak_drivers.rst). After the tree,
every failing path ran through a complex gate of the kit's only size,
such as an sg13g2_o21ai_1 driving one load 720 um away at 2.47 ns of
slew, under the library's 2.51 ns limit. repair_timing buffers only nets
of two loads or more and cannot size such a gate, and it stayed at
-1.68 ns. flow/weak_drivers.tcl (commits 64537c7, fd28dea, 79da35a)
puts an sg13g2_buf_8 at each output within 0.3 ns of failing setup
with over 0.8 ns of slew, at global route and in the first timing ECO
pass. On the same tree database, global route then read -0.217 ns
after repair (run 042) against -0.426 ns without these buffers (run
039). The timing ECO now repairs by sizing and pin swaps only and keeps
chains of buffers (a chain removal under the incremental global route
stopped run 042 twice on GRT-0703), and counts hold under 0.01 ns as
missed (run 042 ended at +0.001 ns in the ECO and -0.002 ns in the
final stage).

Run 038 (runs/038_closing_run.rst, commit 640e2c1) signed off all four
configurations on the RTL before commit 4ef4065; its layout no longer
matches the RTL, and its figures stand in its record only.

Run 043's figures (commit 609a4d6, A0 at 130 MHz signed off) stand
beside run 038's (commit 640e2c1, the RTL before commit 4ef4065) in the
following table.

| Target | 130 MHz grade | Run 043 (commit 609a4d6) | Run 038 (commit 640e2c1, earlier RTL) | Source |
|---|---|---|---|---|
| Setup, slow corner, func, 7.692 ns | WNS at least 0 | +0.0133 ns, TNS 0 (sign-off, downham_dsp_130); typical +1.434, fast +2.033 ns; extracted -0.117 ns before the ECO | +0.0203 ns (sign-off); extracted -0.382 ns before the ECO | signoff slack |
| Hold, every mode and corner | at least 0 | +0.0230 ns fast, +0.0678 typical, +0.1558 slow, func and shift (sign-off, downham_dsp_130) | +0.0222 ns fast (sign-off) | signoff slack |
| Gap at 7.692 ns by class | none failing | 0 of 21,115 failing; register index +0.318 and +0.302, register file +0.432 and +0.525, accumulate loop +0.158, fetch +0.179, ACS +0.746, ports +0.344, other +0.013 ns (path WNS) | 0 of 21,112 failing; register index +0.090 and +0.032, accumulate loop +0.139, fetch +0.197, ACS +1.023 ns | make speed-gap |
| Clock tree | fewer levels, about 2 ns | 6 to 10 levels, 1.756 to 2.325 ns at slow (check-clocks); clock power 36.2 of 83.0 mW, clock slew 77.9 ps typical, port skew 0.177 ns (sign-off) | 7 to 10 levels, 1.741 to 2.432 ns; 36.9 of 83.4 mW, 86.3 ps, 0.177 ns | check-clocks, signoff |
| Core clock spread | 0.50 ns (own target) | 0.570 ns slow, failed; 0.319 ns fast | 0.691 ns slow, failed | check-clocks |
| Cells | 64,000 ceiling | 60,197 logic cells, 7,507 registers, 80,633 placed (sign-off); 60,364 at synthesis without ABC buffers | 59,816 logic cells, 79,625 placed | signoff, synthesis check |
| Weak-driver buffers | none planned | 294 at global route, 63 in the timing ECO | none | flow logs |
| Global routing | no overflow | 0 | 0 | global-route stage |
| Detailed routing, antennas | none | 0 router violations, 0 antenna nets (332 diodes) | 0, 0 | route repair, signoff |
| Die area | 4,456,000 to 4,457,500 um2 (specification) | 4,456,688.9 um2, 2,497.92 x 1,784.16 um (sign-off goals passed) | the same outline | signoff goals |
| Utilization of the L | 40 to 55% (own check) | 55.0% at placement, passed at the limit | 54.7% | check-floorplan |
| Spare islands | 2%, 150 um | 2.28%, farthest cell 142.2 um from one of 71 islands | 2.30%, 142.7 um | check-floorplan |
| Power, IR drop | reported, 3% per rail | 83.0 mW on the workload at 7.692 ns; IR drop 1.27 mV (0.106%) | 83.4 mW | signoff power, ir |
| DRC, LVS | clean | 0 violations; LVS clean | 0; clean | signoff drc, lvs |
| Cycle counts | equal to release 1.2 | every port equal to release 1.2 at every edge, twelve runs at both periods (make cycle-exact, in run 043's own checks) | the same | make cycle-exact |

**Release 1.2 (commit e12dff8) remains the signed-off release, at
117 MHz:** SIGNOFF PASS downham_dsp and downham_dsp_a1 in run 025
(runs/025_clean_clone_signoff.rst), one `make signoff NUM_CORES=12
SIGNOFF_JOBS=8` from a clean clone, with the release bars passed. The
table below gives its figures. It builds from its own commit; at that
commit the func constraints hold 8.547 ns and the flow closes there.

Against release 1.1 (commit ad5498c, run 023), release 1.2 brought:

- clock slew at the registers from 147.9 to 107.8 ps at the typical
  corner: the tree stage's leaf buffers now serve groups of registers
  within 60 um, each buffer at its group's centre (runs 024 and 025);
- the three hazards of design review R3-1 in bench test=loops, each
  with a planted fault that the bench catches in the sign-off fault
  check (tests/faults/);
- the A1 saturation-flag window specified by cycle from E4, stalls
  included, and checked exactly by the A1 bench with and without
  stalls (eco/a1.patch);
- `make speed-gap`, the func-mode setup at 130 MHz by path class, which
  make signoff now runs (the table below and runs/025).

Release 1.0 (commit 4eb435b, run 021) and release 1.1 (run 023) were
signed off too; release 1.0 also passed the release bars, which were
not run on release 1.1.

| Target | Specification | A0, run 025 | A1, run 025 | Source |
|---|---|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | +0.0771 ns, TNS 0 (mac_lane_1.e4_accumulator_select[1] to saturation_registered, the accumulate-saturate loop) | +0.0688 ns, TNS 0 (mac_lane_1.e5_destination[1] to address_unit_1.areg_pending_value[14]) | signoff slack |
| Setup, other modes and corners | WNS at least 0 | func typical +2.007, fast +2.736 ns; shift slow +6.053, typical +7.057, fast +7.613 ns | met | signoff slack |
| Hold, every mode and corner | at least 0 | fast +0.0253 ns, typical +0.063, slow +0.145 ns, TNS 0, func and shift (scan path spare_island_01.flop_1 to dma_engine.buffer[3][26]/SCD) | fast +0.0253 ns | signoff slack |
| Recovery, removal | at least 0 | +2.135 ns, +1.130 ns (slow) | met | signoff slack |
| Flow against sign-off, same layout | within about 20 ps | setup slow +0.095 against +0.0771 ns; hold fast +0.032 against +0.0253 ns; hold slow +0.151 against +0.1453 ns | | final stage, signoff |
| Global-route estimate against extraction | close | -0.096 ns after global-route repair; -0.027 ns extracted before the ECO, +0.077 ns after it | | runs/025 |
| Slew, capacitance, fanout | Liberty and SDC limits | met: slow slew 0.512 ns at wide_table_low A_DIN[14] (0.595 allowed), 254.1 fF (300), fanout 8 (8) | met | signoff electrical |
| Clock slew at the registers | 150 ps (own target 135 ps) | 107.8 ps at the typical corner, at wide_decode.d3_instruction[10] (run 023: 147.9 ps; run 021: 95.7 ps) | 107.8 ps | signoff clocks |
| Port skew | 0.5 ns | core_clk 0.121 ns, host_clk 0.023 ns (slow) | met | signoff clocks |
| Operand buses into the lanes | met, full cycle | X +1.731 ns (9 stages, 2,236 um), Y +1.468 (14, 2,883), register file +0.947 (13, 2,901), register index +0.143 ns (23 stages, 4,486 um) | | make operand-paths (commit 544573a, flow extraction) |
| Setup at 130 MHz (7.692 ns), a report | none: measured for the next speed grade | WNS -0.778 ns, TNS -86.40 ns, 344 of 19,883 endpoints failing; by class in runs/025 (accumulate loop 66, register index 16 and 26, fetch 5, ports 18, other 213) | | make speed-gap |
| Cells | about 32,000 planned, 64,000 ceiling | 60,569 at synthesis without ABC buffers (sign-off: 60,409 logic cells, 7,094 registers); 75,954 placed; 78,804 instances final | 78,804 | check-floorplan, signoff |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | | runs/001 |
| Utilization of the L | 50% at the floorplan | 53.9% placed; final cell area 1,174,708 um2 (42.6% of the die's box) | | check-floorplan, signoff |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.29% (24,738 um2); farthest cell 142.9 um from one of 69 islands; ACS island 68.8 um from its tie_in loads | | check-floorplan |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | met | check-floorplan, signoff routing |
| Global routing | no overflow | 0 overflow | | runs/025 |
| Detailed routing | no violation | 0 after the route repair and after the ECO | 0 (28 nets touched) | signoff routing |
| Antenna | none | 0 nets | 0 nets | signoff antenna |
| Parasitics | every net annotated | 3 of 3 corners | passes | signoff parasitics |
| Static IR drop | 3% per rail | 0.107% VSS (1.28 mV), 0.081% VDD at 67.4 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | 0.107% | signoff ir |
| DRC | clean | 0 violations | 0 | signoff drc |
| LVS | clean | clean (208,602 instances, 79,077 nets, 217 ports) | clean | signoff lvs |
| Core clock spread at the registers | 0.50 ns (own target) | 0.360 ns slow (2.528 to 2.888 ns; run 023: 0.352, run 021: 0.582), 0.201 ns fast; insertion within 3.5 ns at both corners | | check-clocks |
| Post-tree hold at the SRAM pins (DR-11) | met after repair, about 900 hold cells allowed | 578 SRAM input pins at -0.740 ns slow and -0.340 ns fast before repair, +0.030 ns at both after; 205 hold cells, 41 of them on 27 SRAM pins | | flow/post_cts.tcl, runs/025 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 on core_clk, 1 on host_clk; flush and pattern pass on the final netlist | A0 order kept | make scan-shift |
| Clock-domain crossings | every one listed, with its structure | passes (568 crossings) | passes | signoff crossings |
| Equivalence | layout against RTL | passes | passes (A1 layout against the patched RTL's synthesis) | signoff equiv |
| fir_macs_per_cycle | at least 2.0 | 2.000 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | 6 | bench test=latency |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass (lines 98.7%, branches 98.1%, mutants 93.3% and 95.0%) | pass on the patched RTL | signoff bench, coverage, mutants |
| Planted faults | each caught | 3 of 3 caught by test=loops (R3-1: a predicate hold dropped, the held D3 copy not loaded on a bank stall, a wide-table READ served while running) | not planted | signoff faults |
| Power | reported | 67.39 mW at the typical corner on the workload (clock 31.20 mW) | met | signoff power |
| Respin A1 | spares only, no cell added, removed or moved | | 12 spares, 28 nets touched, 208,602 cells before and after; tie-highs 67.0 to 101.6 um and the flag flop 78.0 um from their loads; the lanes' 494 and 740 um flag inputs cut into three stages each by spare inverters; frozen 0 changes; goals cells_added, removed, moved, resized 0 | runs/025 |
| A0 to A1 XOR through Cont | empty | | 0 um2 on each of the 11 layers through Cont that the layouts hold | make xor |
| Hand-off views | built for A0 and A1 | 12 views (typical view: setup +2.042 ns, hold +0.072 ns) | 12 views | make views, views-a1 |
| CI (`make ci`) | about 20 minutes | passed in 708 s (11 min 48 s), `.ci/run` from a fresh clone of commit 085a4cc with an empty HOME, nothing else running on the machine (release 1.1's tree, commit 7b51a11: 932 s) | | .ci/run |

The own checks (scripts/) each fail on a bad input, which their `-bad`
targets show, and runs 021, 023 and 025 ran every one: the four-state reset check on
a design that is never reset, the scan shift simulation on a cut chain
and a wrong chain length, the floorplan check on a macro turned R90, a
layer above Metal5 and a logic cell without a spare island in reach and
with no spare area, the clock check on a design without a tree and on a
missing database, the reset-source check on a netlist whose macro
enable register is reset from the pin, and the reader of the router's
violation report in flow/route_repair.tcl on a report with an unknown
line, an unknown net, a wrong count and no file (`make
route-report-bad`). The A0 to A1 XOR (`make xor-bad`) fails on a moved
cell, an added diode, an unknown layer, a renamed top cell and a
missing or unreadable file. The 130 MHz report (`make speed-gap-bad`)
stops on a missing SPEF and on constraints that hold the period a
different number of times than expected.

Known weaknesses, found by reading the code or by the runs and not yet
changed:

- The bench checks results and many cycle counts, but not every
  port in every cycle: with the first fetch after each start delayed by
  a cycle it still passes all twelve runs (only its workload cycle
  figure moves, 4,532 against 4,531). `make cycle-exact` compares every
  port of the block at every clock edge with release 1.2 over the same
  twelve runs at both periods, and fails on that delay. It sees only
  the ports, in a two-state simulation from zeroed registers, under
  the bench's own stimulus with one seed.
- No bench run parks a fetch from program bank 1 (a hold while F2
  holds an address of 512 or more), so the bank-1 arm of the parked
  word's select is not exercised; a fault that ties it to bank 0 passes
  all twelve runs and make cycle-exact.
- Two mutants of the draw survive and the mutant check passes with
  them: operand_stage.e2_alu1_operand_a never reset, and
  program_control.cycle_high[15] stuck at 0 (96.7% and 95.0%, run 043).
  Neither changes a port in a bench run: lane 1 uses the first register
  only with a valid instruction in E2, which loads it, and the second
  needs 2^31 counted cycles. No check fails on them, so signoff/pending
  holds no row for them.
- The bench check of `signoff` takes twelve runs at most, which
  design.json holds, so test=status_order (LOOP_OVERFLOW in program
  order, START and HALT of an unknown space) is a second bench of the
  same top (signoff/downham_dsp.bench.toml). Coverage and mutants run
  it and fail when it fails (shown on the RTL of commit a7fc049), but
  the bench check does not, a release counts it for neither, and make
  cycle-exact leaves it out.
- LOOP_OVERFLOW is set when any LOOP or LOOPR leaves E2 while an
  overflow found in A waits. That it is the same LOOP rests on the four
  empty issue cycles behind every LOOP, which keep a second one out of
  A to E2 meanwhile. A host clear in the cycle in which the LOOP leaves
  E2 loses to it, as the interface gives for a new event, but no bench
  run places one there.
- The lanes' accumulate logic and the duplicated select, stall and form
  registers are placed by timing-driven placement alone; no placement
  region holds them beside their loads.
- The tree's SRAM clock feeds are balanced from setup slacks read before
  timing repair, so the X and Y data banks lose read-side slack against
  the stock tree (y_memory_bank0 +0.291 to +0.121 ns on run 025's
  placement). The tree still relies on about 110 branch and 65 to 100
  leaf delay buffers, a fanout split of the builder's root nets and
  about 100 buffers for far registers.
- The wide table is read in every cycle that D1 holds a valid word, and
  the program banks in every running cycle, held or not, so that their
  enables come from registers alone. The power this costs was measured
  only as a whole (the table below).
- The timing ECO runs six passes at most and stops at the first pass
  in which no session finds a miss; run 032 needed three passes
  (-0.215, -0.084 and +0.039 ns extracted before each), run 038 three
  (setup in the first, hold at the fast corner in the second, nothing
  in the third), run 043 two (setup and hold in the first). Should the sixth pass still change the database, the
  stage keeps it unconfirmed by an extraction and prints a warning
  instead of stopping.
- The weak-driver step (flow/weak_drivers.tcl) buffers by the slack and
  slew that it reads when it runs, at global route and in the ECO's
  first pass; a weak driver that fails only later is left to sizing.
  The ECO keeps chains of buffers, because removing one under the
  incremental global route stopped run 042 (GRT-0703); run 043's ECO
  kept one rebuffer cell in such a chain.
- Since commit 640e2c1 the timing ECO checks the routed database with
  one corner a session (slow func, fast func, fast shift) once the
  two-corner session finds nothing, because the port budgets count
  from the register nearest the mean clock arrival, which a session
  with both corners loaded chooses differently from sign-off (run 036:
  +0.023 ns of fast hold in the two-corner session, -0.026 ns at
  sign-off, on input port dfe_data[30]). The fast-corner session
  repairs hold with only the fast corner loaded, so its hold buffers
  are not timed at the slow corner until the next pass's two-corner
  session reads them; the typical corner and slow shift are not
  checked by the ECO at all, only by sign-off.
- The core clock spread on registers missed the own 0.50 ns in runs
  029, 032, 036, 038 and 043 (1.232, 0.577, 0.691, 0.691 and 0.570 ns
  at slow; run 043 from spare_island_05.flop_0 at 1.756 ns to
  wide_decode.wide_skid[111] at 2.325 ns). In runs 035, 036 and 038 the
  late end was tap clkbuf_tap_northwest_1_2 behind the buffers that
  split its nets to fanout 8, which the tree stage's placement estimate
  puts 0.15 to 0.2 ns earlier than the extraction; the tree stage
  balances on that estimate.
- The A1 respin's saturation flags leave their lanes through spare
  inverters 9.1 and 22.1 um from the saturation registers, in the
  islands beside the lanes, and then run 908.5 um in six repeater
  stages (lane 0) and 222.7 um in two (lane 1) to the spare flop
  beside the status logic (run 043; release 1.2: 494 and 740 um in
  three stages). No one gate is within 150 um of both registers; the long wire
  is in repeater stages, whose antenna ratio only sign-off judges
  correctly (run 038: the router's check passed a 282.7 um stage that
  sign-off failed at 224.3 against 200).
- The placement estimate is optimistic on the paths that fail after
  routing: on run 014's layout its worst endpoint read 1.27 ns better
  than the extraction (runs/015), since long nets route longer than
  their Steiner trees. Closure is judged at global route, whose
  estimate was fitted to the kit's extraction.
- The detailed router can leave a net in two pieces without a
  violation (spare_island_40.tied_low in run 020,
  spare_island_62.tied_low in run 025). Only the timing
  ECO's search of the extraction finds such a net and routes it again;
  the routing stages do not look.
- The three hazards of design review R3-1 are bench cases of test=loops,
  each with a planted fault that only it catches (signoff faults). A host
  read of the wide table can't meet a held D1 at the ports, because the
  host interface refuses spaces 0 and 1 while the core runs. That case
  therefore checks that the refused reads leave the held loop's results
  and cycle counts unchanged, and its fault
  (tests/faults/wide_read_while_running.patch) opens the refusal in
  packet_engine, outside the logic that R3-1 added. The case's guard
  sees only the ports: it shows that every READ was sent and answered
  inside the held loop, not that each one arrived in a held cycle (a
  probe build, not committed, counted 30 of 40). The predicate-hold
  fault is specific to the hold's cause, not to its length of one cycle;
  no fault that breaks only a one-cycle hold was found.
- The instruction set's section 4.4 now states the scoreboard's holds by
  use and producer, read from rtl/wide_decode.v. The bench checks some of
  them exactly (the flag hold, no hold on old registers, branch and
  loop spacing, bank-conflict cycles), bounds MAC to MOVS source, and
  checks only results for the others; LOOPR, a load to AREG and some
  destination writes rest on the reading alone.
- The A1 bench checks STATUS reads and clears by the first four
  instructions after a saturating MAC exactly, as the A1 interface text
  gives them by cycle from E4, with no stall, a bank-conflict stall
  inside and outside the window, a taken branch and a scoreboard hold.
  The reference model counts no cycles, so the in-window values come
  from the bench's own expectations, not from the model. A host clear
  that reaches the flag in the cycle after a saturation is specified
  (the flag stays set) from the RTL alone, because host_clk is
  asynchronous and no bench places such a write in a given core cycle.
- The wire sums of the operand-bus paths in the records of runs 012 to
  023 are low: scripts/operand_paths.tcl missed bus nets, whose names
  hold escaped brackets (run 023's register-index path into lane 1 read
  4,183 um, and 4,486 um after the fix in commit 544573a).
- The kit's 512x32 SRAM layout has shapes on layer 235/4, which its layer
  table does not list. The XOR declares that layer known and compares it.
- The test programs repeat runs of NOP and of hold sequences on purpose,
  because the padding sets the cycle counts that the bench measures and
  the assembler has no macros.
- The global router's -grid_origin option had no effect on the routes in
  this tool version, so the macros' pin edges were not aligned to its
  gcells.
- CI's time varies with the machine and what else runs on it; how much
  each part takes was not measured.

## Build

The tools the project needs are those of the `chip` machine image:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges the design and is not part of this repository. Only
`SIGNOFF PASS` from `signoff run` on the four configurations in signoff/
(downham_dsp_130 and downham_dsp for A0 at 130 and 117 MHz,
downham_dsp_a1_130 and downham_dsp_a1 for A1) counts as signed off.

| Target | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants, the cycle-exact comparison with release 1.2, all on the 130 MHz configuration; the flow to placement; `signoff --early`; the floorplan, reset-source, scan-shift and IR feed-point checks |
| `make signoff` | Every A0 stage from a clean checkout to the GDS at 7.692 ns, the timing ECO included; then side by side A0's two recorded `signoff run`s (130 and 117 MHz) and views, every own check with its bad input, and the A1 respin with its two recorded sign-off runs and views; then the A0 to A1 XOR |
| `make cycle-exact` | Every port of the block at every clock edge against release 1.2 (CYCLE_EXACT_BASE, commit e12dff8), in all twelve bench runs at 8.547 and 7.692 ns (tests/cycle_exact/) |
| `make cases` | Regenerates the test cases in tests/cases from their assembly and the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | The flow stages, each restarting from the database of the stage before |
| `make cts`, `grt`, `route`, `timing-eco`, `final` | Clock tree, global routing with its repair, detailed routing (a first pass, then a stage that repairs antennas and the router's last violations), the scripted ECO that mends slew, capacitance, setup and hold on extracted parasitics (both corners in one session, then one corner a session as sign-off loads them), and the final database with its slow and fast views |
| `make views`, `views-a1` | Hand-off views of A0 or A1: GDS, LEF, Liberty at the slow, typical and fast corners, netlist with and without supply pins, SPEF at each RC corner, SDC of each mode (doc/integration.rst) |
| `make xor` | KLayout XOR of the A0 and A1 GDS on every layer below Metal1 and Cont (scripts/gds_xor.py) |
| `make operand-paths` | Worst path of each operand bus into each lane, with stages and wire, for the run records |
| `make speed-gap` | Setup of the func mode at the slow corner with core_clk at SPEED_GAP_PERIOD (7.692 ns, 130 MHz), with the port budgets in ns: WNS, TNS and failing endpoints by path class, and each class's worst path with its stages, wire, weakest driver (output slew and load with extracted parasitics) and clock part (scripts/speed_gap.tcl); a report, run in `make signoff` |
| `make signoff-release` | The release bars (`signoff run --release`) of the four configurations on a built folder, side by side, each with an `--out` of its own |
| `make rc-correlation`, `clock-groups` | Studies: wire estimates of one view against the kit's extraction (scripts/rc_correlation.tcl and .py, which also fit flow/rc_layers.tcl), and core clock arrivals grouped by clock gate |
| `make layout-image-final` | Picture of the routed GDS |
| `make check-floorplan` | Holds the placed design to the floorplan, spare and scan targets: utilization over the L, spare area and reach, routing layers |
| `make check-clocks` | Insertion delay and spread at the register clock pins, one corner a session |
| `make reset-sources` | DR-9: the registers before every macro enable and address pin are reset from the core reset synchronizer |
| `make reset-xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift` | Flush and pattern through every scan chain of the stitched netlist |
| `make macro-paths` | Distance, load and slack from every macro output to its capture register |
| `make power-sources` | Writes the IR-drop feed points under the chip's TopMetal2 straps (signoff/downham_dsp.power.toml) |
| `make eco-bench`, `eco-synth`, `eco-respin`, `eco-final`, `eco-signoff` | The A1 respin: bench and synthesis of the patched copy, the ECO script on A0's final database, its views and its sign-off runs at both grades |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |

Flow stages are redone when the content of their inputs changes, not their
dates. `make signoff` runs each revision's two sign-off configurations
one after the other, A0's beside A1's, so that at most two sign-off runs
are alive at once: four side by side ran the 47 GB machine out of memory
in run 032, each 130 MHz run holding 8.6 GB. Each `-bad` target (for example `make check-floorplan-bad`) runs a
check on a bad input and succeeds only if the check fails; `make xor-bad`
does so for the XOR with a moved cell, an added diode, an unknown layer, a
renamed top cell and a missing or unreadable file.

build/ should be a link to a folder outside the checkout (for example under
/var/cache); everything in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Reference model, assembler and case generator (Python) |
| tests/cases/ | Test programs and the case files generated from them |
| constraints/ | SDC of the func and shift modes; the func period comes from CORE_CLK_PERIOD |
| flow/ | Synthesis settings and the floorplan, power grid, placement, clock tree, routing and hand-off stages |
| scripts/ | The project's own checks |
| eco/ | The A1 respin: RTL patch, ECO script and its make targets |
| signoff/ | Sign-off configurations of both grades, locked limits and the list of open items |
| doc/ | Datasheet |
| runs/ | Table of runs and a record of each run that decided something |
