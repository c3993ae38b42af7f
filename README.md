# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout of run 021 (release 1.0), from its final GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 021 (runs/021_clean_clone_signoff.rst),
release 1.0: one `make signoff NUM_CORES=12 SIGNOFF_JOBS=8` from a clean
clone of commit 4eb435b with an empty build folder. It built A0 from
synthesis to the GDS with the timing ECO, signed it off with `--record`
(runs/signoff.csv), built its hand-off views, ran every own check with
its bad input, made the A1 respin on A0's final database, signed A1 off
with `--record`, built A1's views, and ran the A0 to A1 XOR. A row that
names another run or commit says so. Up to commit 5f35ceb, the commits
after 4eb435b change only the run records, the text of signoff/pending's
row, doc/integration.rst's notes and this file; the flow change after
them is described below.

**Both revisions are signed off: SIGNOFF PASS downham_dsp and SIGNOFF
PASS downham_dsp_a1** (run 021). Setup and hold are met in both modes
at all three corners, and every electrical, clock, DRC, LVS, IR-drop,
antenna, equivalence, crossing, bench, coverage and mutant check passes;
A1's frozen check and its goals of no added, removed, moved or resized
cell pass. The A0 to A1 XOR is empty on every layer through Cont.

The release bars were run as well, after run 021, on its build folder:
`signoff run signoff/downham_dsp.toml -D build=build/flow --release` and
`signoff run signoff/downham_dsp_a1.toml --release`, each with an
`--out` of its own, gave SIGNOFF PASS for both (29 and 30 checks; the
record check found every figure of runs/signoff.csv within its
tolerance). In the clean clone, which lies outside the project's
folder, the lock check had nothing to compare (N/A); `signoff lock` in
the working copy gives LOCK PASS.

Open: the project's own clock check fails on the core clock's spread at
the slow corner, 0.582 ns against the own 0.50 ns (sign-off sets no bar
on spread; it reads 0.5546 ns of skew for the same tree). It stands in
signoff/pending with its attempts (three routed, a fourth tried at the
tree stage), and makes `make signoff` end
with a failure status. The CI time is in the table below.

| Target | Specification | A0, run 021 | A1, run 021 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | +0.0236 ns, TNS 0 (data_memory.host_read_b_bank[1] to host_interface.engine.outbound_write_data[11]) | +0.0234 ns, TNS 0, the same path | signoff slack |
| Setup, other modes and corners | WNS at least 0 | func typical +2.035, fast +2.752 ns; shift slow +6.009, typical +7.015, fast +7.597 ns | met | signoff slack |
| Hold, every mode and corner | at least 0 | fast +0.0080 ns, typical +0.047, slow +0.090 ns, TNS 0, func and shift (sram_rsp_valid to dma_engine.response_valid) | fast +0.0080 ns | signoff slack |
| Recovery, removal | at least 0 | +3.313 ns, +1.056 ns (slow) | met | signoff slack |
| Flow against sign-off, same layout | within about 20 ps | setup slow +0.024 against +0.0236 ns; hold fast +0.016 against +0.0080 ns; hold slow +0.119 against +0.090 ns (29 ps, an input port path) | | final stage, signoff |
| Global-route estimate against extraction | close | -0.115 ns after global-route repair; +0.024 ns extracted before the ECO | | runs/021 |
| Slew, capacitance, fanout | Liberty and SDC limits | met: slew 2.47 ns at place32407/A (2.507 allowed), 255.8 fF (300), fanout 8 (8) | met | signoff electrical |
| Clock slew at the registers | 150 ps | 95.7 ps at the typical corner, 0 of 7,094 pins over (run 016: 220.2 ps) | 95.7 ps | signoff clocks |
| Port skew | 0.5 ns | core_clk 0.162 ns, host_clk 0.021 ns (slow) | met | signoff clocks |
| Operand buses into the lanes | met, full cycle | X +1.793 ns (9 stages, 1,474 um), Y +1.285 (14, 2,182), register file +1.061 (13, 1,884), register index +0.037 ns (23 stages, 4,183 um) | | make operand-paths (flow extraction) |
| Cells | about 32,000 planned, 64,000 ceiling | 60,569 at synthesis without ABC buffers (sign-off: 60,409 logic cells, 7,094 registers); 75,954 placed; 78,545 instances final | 78,545 | check-floorplan, signoff |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | | runs/001 |
| Utilization of the L | 50% at the floorplan | 53.9% placed; final cell area 1,170,947 um2 (42.5% of the die's box) | | check-floorplan, signoff |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.29% (24,738 um2); farthest cell 142.9 um from one of 69 islands; ACS island 68.8 um from its tie_in loads | | check-floorplan |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | met | check-floorplan, signoff routing |
| Global routing | no overflow | 0 overflow | | runs/021 |
| Detailed routing | no violation | 0 after 41 iterations, after the route repair and after the ECO | 0 (28 nets touched) | signoff routing |
| Antenna | none | 0 nets | 0 nets (run 016: 1) | signoff antenna |
| Parasitics | every net annotated | 3 of 3 corners (run 020: one open net) | passes | signoff parasitics |
| Static IR drop | 3% per rail | 0.108% VSS (1.30 mV), 0.085% VDD at 66.9 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | 0.108% | signoff ir |
| DRC | clean | 0 violations (862 rules) | 0 | signoff drc |
| LVS | clean | clean (208,556 instances, 78,801 nets, 217 ports) | clean | signoff lvs |
| Core clock spread at the registers | 0.50 ns (own target) | **0.582 ns slow** (2.302 to 2.884 ns; run 016: 0.643, run 014: 1.390), 0.235 ns fast; insertion within 3.5 ns at both corners | | check-clocks |
| Post-tree hold at the SRAM pins (DR-11) | met after repair, about 900 hold cells allowed | 578 SRAM input pins at -0.930 ns slow and -0.410 ns fast before repair, +0.030 ns at both after; 219 hold cells, 47 of them on 32 SRAM pins | | flow/post_cts.tcl, runs/021 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 on core_clk, 1 on host_clk; flush and pattern pass on the final netlist | A0 order kept | make scan-shift |
| Clock-domain crossings | every one listed, with its structure | passes (568 crossings) | passes | signoff crossings |
| Equivalence | layout against RTL | passes | passes (A1 layout against the patched RTL's synthesis) | signoff equiv |
| fir_macs_per_cycle | at least 2.0 | 2.000 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | 6 | bench test=latency |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass (lines 98.8%, branches 98.3%, mutants 93.3% and 95.0%) | pass on the patched RTL | signoff bench, coverage, mutants |
| Power | reported | 66.91 mW at the typical corner on the workload | 66.73 mW | signoff power |
| Respin A1 | spares only, no cell added, removed or moved | | 12 spares, 28 nets touched, 208,556 cells before and after; tie-highs 67.0 to 101.6 um and the flag flop 79.2 um from their loads; the lanes' 494 and 740 um flag inputs cut into three stages each by spare inverters; frozen 0 changes; goals cells_added, removed, moved, resized 0 | runs/021 |
| A0 to A1 XOR through Cont | empty | | 0 um2 on each of the 11 layers through Cont that the layouts hold | make xor |
| Hand-off views | built for A0 and A1 | 12 views (typical view: setup +2.051 ns, hold +0.064 ns) | 12 views, the same figures | make views, views-a1 |
| CI (`make ci`) | about 20 minutes | passed in 932 s (15 min 32 s), `.ci/run` from a fresh clone of commit 7b51a11 (the flow and checks of 4eb435b) with an empty HOME, with nothing else running on the machine (earlier: 1,562 s at commit b717d9e, beside other runs on the machine before) | | .ci/run |

After release 1.0, not yet in a signed-off run: commit ad5498c gives the
registers of each clock tree net that run more than half a buffer ahead
of the free registers' mean a buffer of their own (flow/cts.tcl, leaf
balancing). On run 021's placement the tree-stage estimate of the
register spread fell from 0.546 to 0.394 ns with 180 buffers (run 022,
runs/022_leaf_balancing_trial.rst); run 021's tree-stage 0.546 ns read
0.582 ns after routing. Run 023, a clean clone of ad5498c, is to show
the routed figure; until it is recorded, the release figures above
stand.

The own checks (scripts/) each fail on a bad input, which their `-bad`
targets show, and run 021 ran every one: the four-state reset check on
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
missing or unreadable file.

Known weaknesses, found by reading the code or by the runs and not yet
changed:

- The core clock spreads 0.582 ns at the slow corner against the own
  0.50 ns. The early tail is acs_unit's unit clock gate (368 registers
  at 11 buffer levels, 0.22 ns under the median on average); the late
  tail is free-tree leaves at 19 levels in the same corner of the L
  (runs/021). Three attempts are recorded in signoff/pending (runs 016,
  017, 019 to 021).
- The margins are thin: setup +0.024 ns at the slow corner and hold
  +0.008 ns at the fast corner (an input port, whose input delay
  follows the tree's latency). The flow's slow-corner hold reads 29 ps
  more than sign-off's on that port path.
- The register-index operand into lane 1 runs 4,183 um through 23
  stages at +0.037 ns; the worst setup path leaves single-drive cells
  on heavy loads (sg13g2_a21oi_1 on 102.5 fF, 1.33 ns of slew).
- The placement estimate is optimistic on the paths that fail after
  routing: on run 014's layout its worst endpoint read 1.27 ns better
  than the extraction (runs/015), since long nets route longer than
  their Steiner trees. Closure is judged at global route, whose
  estimate was fitted to the kit's extraction.
- The detailed router can leave a net in two pieces without a
  violation (spare_island_40.tied_low in run 020). Only the timing
  ECO's search of the extraction finds such a net and routes it again;
  the routing stages do not look.
- The program banks' fetch enable still follows the D3 hold of the same
  cycle (program_control, fetch = running & ~hold), the pattern that
  failed at the wide table. It met timing in runs 013 to 021.
- The bench does not hold a wide instruction in D3 for exactly one cycle,
  stall it on a bank conflict, or read the wide table from the host while
  the front end is held; a directed case and a probe outside the bench
  covered those (design review R3-1).
- The A1 test of a clear in a saturating cycle expects exact results in a
  window that the A1 interface text calls not defined, worked out for a
  program without stalls.
- The kit's 512x32 SRAM layout has shapes on layer 235/4, which its layer
  table does not list. The XOR declares that layer known and compares it.
- No spare logic was placed near the lanes' saturation nets: A1's flag
  inputs run 494 and 740 um from the lanes to spare_island_16, and the
  respin cuts them with spare inverters from the islands along the way
  (last stages 199.5 and 240.0 um long).
- The parallel-prefix adder is written out as a function three times, in
  rtl/alu_lane.v, rtl/mac_lane.v and rtl/address_unit.v, with different
  widths. One parameterized module would serve all three.
- The global router's -grid_origin option had no effect on the routes in
  this tool version, so the macros' pin edges were not aligned to its
  gcells.
- CI's time was measured once on this machine (932 s). Against the
  earlier 1,562 s, synthesis now runs once under the parallel make
  (commit 3da6736) and the machine differs; how much each part gained
  was not measured.

## Build

The tools the project needs are those of the `chip` machine image:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges the design and is not part of this repository. Only
`SIGNOFF PASS` from `signoff run signoff/downham_dsp.toml` counts as signed
off.

| Target | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants; the flow to placement; `signoff --early`; the floorplan, reset-source, scan-shift and IR feed-point checks |
| `make signoff` | Every A0 stage from a clean checkout to the GDS, the timing ECO included; then side by side A0's recorded `signoff run` and views, every own check with its bad input, and the A1 respin with its recorded sign-off run and views; then the A0 to A1 XOR |
| `make cases` | Regenerates the test cases in tests/cases from their assembly and the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | The flow stages, each restarting from the database of the stage before |
| `make cts`, `grt`, `route`, `timing-eco`, `final` | Clock tree, global routing with its repair, detailed routing (a first pass, then a stage that repairs antennas and the router's last violations), the scripted ECO that mends slew, capacitance, setup and hold on extracted parasitics, and the final database with its slow and fast views |
| `make views`, `views-a1` | Hand-off views of A0 or A1: GDS, LEF, Liberty at the slow, typical and fast corners, netlist with and without supply pins, SPEF at each RC corner, SDC of each mode (doc/integration.rst) |
| `make xor` | KLayout XOR of the A0 and A1 GDS on every layer below Metal1 and Cont (scripts/gds_xor.py) |
| `make operand-paths` | Worst path of each operand bus into each lane, with stages and wire, for the run records |
| `make rc-correlation`, `clock-groups` | Studies: wire estimates of one view against the kit's extraction (scripts/rc_correlation.tcl and .py, which also fit flow/rc_layers.tcl), and core clock arrivals grouped by clock gate |
| `make layout-image-final` | Picture of the routed GDS |
| `make check-floorplan` | Holds the placed design to the floorplan, spare and scan targets: utilization over the L, spare area and reach, routing layers |
| `make check-clocks` | Insertion delay and spread at the register clock pins, one corner a session |
| `make reset-sources` | DR-9: the registers before every macro enable and address pin are reset from the core reset synchronizer |
| `make reset-xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift` | Flush and pattern through every scan chain of the stitched netlist |
| `make macro-paths` | Distance, load and slack from every macro output to its capture register |
| `make power-sources` | Writes the IR-drop feed points under the chip's TopMetal2 straps (signoff/downham_dsp.power.toml) |
| `make eco-bench`, `eco-synth`, `eco-respin`, `eco-final`, `eco-signoff` | The A1 respin: bench and synthesis of the patched copy, the ECO script on A0's final database, its views and its sign-off run |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |

Flow stages are redone when the content of their inputs changes, not their
dates. Each `-bad` target (for example `make check-floorplan-bad`) runs a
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
| constraints/ | SDC of the func and shift modes |
| flow/ | Synthesis settings and the floorplan, power grid, placement, clock tree, routing and hand-off stages |
| scripts/ | The project's own checks |
| eco/ | The A1 respin: RTL patch, ECO script and its make targets |
| signoff/ | Sign-off configuration, locked limits and the list of open items |
| doc/ | Datasheet |
| runs/ | Table of runs and a record of each run that decided something |
