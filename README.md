# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout of run 023 (release 1.1), from its final GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 023 (runs/023_clean_clone_signoff.rst),
**release 1.1, commit ad5498c**: one `make signoff NUM_CORES=12
SIGNOFF_JOBS=8` from a clean clone with an empty build folder. It built
A0 from synthesis to the GDS with the timing ECO, signed it off with
`--record` (runs/signoff.csv), built its hand-off views, ran every own
check with its bad input, made the A1 respin on A0's final database,
signed A1 off with `--record`, built A1's views, and ran the A0 to A1
XOR; the make call ended with status 0. A row that names another run or
commit says so. The commits after ad5498c change only the run records,
signoff/pending (its last row removed) and this file.

**Both revisions are signed off: SIGNOFF PASS downham_dsp and SIGNOFF
PASS downham_dsp_a1** (run 023). Setup and hold are met in both modes
at all three corners, and every electrical, clock, DRC, LVS, IR-drop,
antenna, parasitics, equivalence, crossing, bench, coverage and mutant
check passes; A1's frozen check and its goals of no added, removed,
moved or resized cell pass. The A0 to A1 XOR is empty on every layer
through Cont. Every own check passes, the core clock spread among them
(0.352 ns against the own 0.50 ns). signoff/pending holds no row:
nothing is open.

Release 1.0 (commit 4eb435b, run 021, runs/021_clean_clone_signoff.rst)
was signed off too, and passed the release bars (`signoff run ...
--release` on its build folder, each with an `--out` of its own: SIGNOFF
PASS for both revisions), with one own miss, the core clock spread of
0.582 ns. Release 1.1 differs from it only by the tree stage's leaf
balancing (flow/cts.tcl, run 022), which brought the spread to 0.352
ns. The release bars were not run on release 1.1. In a clean clone,
which lies outside the project's folder, the lock check has nothing to
compare (N/A); `signoff lock` in the working copy gives LOCK PASS.

| Target | Specification | A0, run 023 | A1, run 023 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | +0.1093 ns, TNS 0 (operand_stage.b_mac1[6] to e2_mac1_operand_a[3], the register-index operand into lane 1) | +0.1093 ns, TNS 0, the same path | signoff slack |
| Setup, other modes and corners | WNS at least 0 | func typical +2.015, fast +2.743 ns; shift slow +6.050, typical +7.047, fast +7.607 ns | met | signoff slack |
| Hold, every mode and corner | at least 0 | fast +0.0220 ns, typical +0.068, slow +0.107 ns, TNS 0, func and shift (scan path spare_island_21.flop_1 to wide_decode.wide_skid[40]/SCD) | fast +0.0220 ns | signoff slack |
| Recovery, removal | at least 0 | +2.141 ns, +1.259 ns (slow) | met | signoff slack |
| Flow against sign-off, same layout | within about 20 ps | setup slow +0.109 against +0.1093 ns; hold fast +0.029 against +0.0220 ns; hold slow +0.112 against +0.1075 ns | | final stage, signoff |
| Global-route estimate against extraction | close | -0.114 ns after global-route repair; -0.247 ns extracted before the ECO, +0.109 ns after it | | runs/023 |
| Slew, capacitance, fanout | Liberty and SDC limits | met: slow slew 0.512 ns at wide_table_low A_DIN[11] (0.595 allowed), 266.8 fF (300), fanout 8 (8) | met | signoff electrical |
| Clock slew at the registers | 150 ps | 147.9 ps at the typical corner, 0 of 7,094 pins over (run 021: 95.7 ps; run 016: 220.2 ps) | 147.9 ps | signoff clocks |
| Port skew | 0.5 ns | core_clk 0.129 ns, host_clk 0.020 ns (slow) | met | signoff clocks |
| Operand buses into the lanes | met, full cycle | X +1.885 ns (9 stages, 1,474 um), Y +1.355 (14, 2,182), register file +1.018 (13, 2,076), register index +0.109 ns (23 stages, 4,183 um) | | make operand-paths (flow extraction) |
| Cells | about 32,000 planned, 64,000 ceiling | 60,569 at synthesis without ABC buffers (sign-off: 60,409 logic cells, 7,094 registers); 75,954 placed; 78,754 instances final | 78,754 | check-floorplan, signoff |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | | runs/001 |
| Utilization of the L | 50% at the floorplan | 53.9% placed; final cell area 1,173,906 um2 (42.5% of the die's box) | | check-floorplan, signoff |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.29% (24,738 um2); farthest cell 142.9 um from one of 69 islands; ACS island 68.8 um from its tie_in loads | | check-floorplan |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | met | check-floorplan, signoff routing |
| Global routing | no overflow | 0 overflow | | runs/023 |
| Detailed routing | no violation | 0 after 41 iterations, after the route repair and after the ECO | 0 (28 nets touched) | signoff routing |
| Antenna | none | 0 nets | 0 nets | signoff antenna |
| Parasitics | every net annotated | 3 of 3 corners (run 020: one open net) | passes | signoff parasitics |
| Static IR drop | 3% per rail | 0.113% VSS (1.35 mV), 0.084% VDD at 67.3 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | 0.113% | signoff ir |
| DRC | clean | 0 violations | 0 | signoff drc |
| LVS | clean | clean (208,594 instances, 79,017 nets, 217 ports) | clean | signoff lvs |
| Core clock spread at the registers | 0.50 ns (own target) | 0.352 ns slow (2.519 to 2.870 ns; run 021: 0.582, run 014: 1.390), 0.205 ns fast; insertion within 3.5 ns at both corners | | check-clocks |
| Post-tree hold at the SRAM pins (DR-11) | met after repair, about 900 hold cells allowed | 578 SRAM input pins at -0.730 ns slow and -0.340 ns fast before repair, +0.030 ns at both after; 205 hold cells, 41 of them on 27 SRAM pins | | flow/post_cts.tcl, runs/023 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 on core_clk, 1 on host_clk; flush and pattern pass on the final netlist | A0 order kept | make scan-shift |
| Clock-domain crossings | every one listed, with its structure | passes (568 crossings) | passes | signoff crossings |
| Equivalence | layout against RTL | passes | passes (A1 layout against the patched RTL's synthesis) | signoff equiv |
| fir_macs_per_cycle | at least 2.0 | 2.000 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | 6 | bench test=latency |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass (lines 98.8%, branches 98.3%, mutants 93.3% and 95.0%) | pass on the patched RTL | signoff bench, coverage, mutants |
| Power | reported | 67.32 mW at the typical corner on the workload | met | signoff power |
| Respin A1 | spares only, no cell added, removed or moved | | 12 spares, 28 nets touched, 208,594 cells before and after; tie-highs 67.0 to 101.6 um and the flag flop 78.0 um from their loads; the lanes' 494 and 740 um flag inputs cut into three stages each by spare inverters; frozen 0 changes; goals cells_added, removed, moved, resized 0 | runs/023 |
| A0 to A1 XOR through Cont | empty | | 0 um2 on each of the 11 layers through Cont that the layouts hold | make xor |
| Hand-off views | built for A0 and A1 | 12 views (typical view: setup +2.097 ns, hold +0.073 ns) | 12 views, the same figures | make views, views-a1 |
| CI (`make ci`) | about 20 minutes | passed in 932 s (15 min 32 s), `.ci/run` from a fresh clone of commit 7b51a11 with an empty HOME, nothing else running on the machine (earlier: 1,562 s at commit b717d9e, beside other runs on the machine before); the tree change of ad5498c lies outside CI's stages | | .ci/run |

The own checks (scripts/) each fail on a bad input, which their `-bad`
targets show, and runs 021 and 023 ran every one: the four-state reset check on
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

- Clock slew at the registers is 147.9 ps at the typical corner against
  150 ps (run 023, at operand_stage.e2_alu0_operand_a[10]); run 021,
  without the leaf balancing's sg13g2_buf_4 buffers (up to eight
  registers each), read 95.7 ps. Whether the worst pin lies behind one
  of them was not checked, and a stronger buffer was not tried.
- The margins are thin: hold +0.022 ns at the fast corner on scan
  shift paths from spare flops with no cell between (spare_island_21
  to wide_decode.wide_skid[40]), and setup +0.109 ns at the slow corner.
- The register-index operand into lane 1 runs 4,183 um through 23
  stages at +0.109 ns, nine of them a placement buffer tree; into lane 0
  it runs 5,862 um (+0.238 ns).
- The timing ECO's first pass repaired to +0.160 ns in its own session
  and read -0.019 ns after routing; the second pass mended it. Two
  passes are the most the flow runs.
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
  failed at the wide table. It met timing in runs 013 to 023.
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
