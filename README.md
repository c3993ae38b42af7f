# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout of run 016, from its final GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 016 (runs/016): one `make signoff
NUM_CORES=12 SIGNOFF_JOBS=8` from a clean clone of commit c63ada3 with an
empty build folder, which built A0 from synthesis to the GDS with the
timing ECO, signed it off with `--record` (runs/signoff.csv), ran every
own check with its bad input, made the A1 respin on A0's final database
and signed it off, and ran the A0 to A1 XOR. A row that names another run
says so. The flow files have changed since c63ada3 (see "After run 016"
below), and no run has yet been built with those changes from the start.

Neither revision is signed off. A0's sign-off verdict is FAIL, only
because signoff/pending still held run 014's slew row, under which
nothing failed any more; that row is now removed, so the same layout
would read OPEN. Its open misses: setup by 0.230 ns at one endpoint (the
register-index operand into lane 1), hold by 0.034 ns at the fast corner
at the survivor memory's data input, and clock slew at 8 register clock
pins at the typical corner (220.2 ps against 150). Every other check
passes: slew, capacitance and fanout, DRC, LVS, IR drop, antennas,
equivalence, crossings, bench, coverage and mutants. A1's verdict is FAIL: the same setup, hold and clock slew misses as A0,
one antenna net on the saturation flag's long input, and its goal of no
added cell reads 4 where both databases hold the same instances. Its
frozen check, equivalence with the patched RTL, DRC, LVS and IR drop
pass, and the A0 to A1 XOR is empty on every layer through Cont. The
hand-off views of both revisions were built. The project's own clock
check fails on the core clock's spread at the slow corner (0.643 ns
against 0.50).

| Target | Specification | A0, run 016 | A1, run 016 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | -0.230 ns at 1 of 14,671 endpoints (operand_stage.b_alu1[6] to e2_alu1_operand_a[3]) | -0.230 ns at 1 endpoint, the same path | signoff slack |
| Setup, other modes and corners | WNS at least 0 | met (func fast, shift slow and fast) | met | signoff slack |
| Hold, every mode and corner | at least 0 | -0.034 ns at the fast corner (acs_unit.held.held_decisions[11] to survivor_memory A_DIN[15]); met at slow | -0.034 ns, the same path | signoff slack |
| Flow against sign-off, same layout | within about 20 ps | setup -0.230 against -0.2297 ns, hold -0.034 against -0.0342 ns | | final stage, signoff |
| Global-route estimate against extraction | close | -0.068 ns at global route, -0.329 ns extracted before the ECO (run 014: +0.031 against -1.005) | | runs/016, runs/015 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst slew 0.519 ns against 0.595 at wide_table_low A_DIN[11]) | met | signoff electrical |
| Clock slew at the registers | 150 ps | 220.2 ps at 8 of 7,094 pins at the typical corner (operand_stage.e2_alu1_destination[1]); run 014: 166.7 ps at 1 | 220.2 ps at the same 8 pins | signoff clocks |
| Operand buses into the lanes | met, full cycle | worst -0.230 ns (register index into lane 1, 16 stages, 3,626 um); X +1.835, Y +1.267, register file +0.910 ns | | make operand-paths (flow extraction) |
| Cells | about 32,000 planned, 64,000 ceiling | 60,569 at synthesis without ABC buffers; 75,954 placed | | check-floorplan |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | | runs/001 |
| Utilization of the L | 50% at the floorplan | 53.9% placed | | check-floorplan |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.29% (24,738 um2); farthest cell 142.9 um from one of 69 islands; ACS island 68.8 um from its tie_in loads | | check-floorplan |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | | check-floorplan |
| Global routing | no overflow | 0 overflow | | runs/016 |
| Detailed routing | no violation | 1 after the first pass, 0 after the route repair and the ECO; signoff routing passes | 0 (37 nets routed again); signoff routing passes | runs/016 |
| Antenna | none | 0 nets; signoff antenna passes | 1 net: mac1_saturated, ratio 323.6 on Metal4 at spare_island_16.nor2_0/B (200 allowed) | signoff antenna |
| Static IR drop | 3% per rail | 0.097% worst rail (1.16 mV) at 67.2 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | 0.097% at 67.0 mW | signoff ir |
| DRC | clean | clean | clean | signoff drc |
| LVS | clean | clean | clean | signoff lvs |
| Core clock spread at the registers | 0.50 ns (own target) | 0.643 ns slow (2.507 to 3.151 ns; run 014: 1.390), 0.262 ns fast; insertion within 3.5 ns at both corners | | check-clocks |
| Post-tree hold at the SRAM pins (DR-11) | 50 ps | +0.070 ns slow, +0.030 ns fast at the tree, after 55 delay cells on 32 pins | | runs/016 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 on core_clk, 1 on host_clk; flush and pattern pass on the final netlist | A0 order kept | make scan-shift |
| Clock-domain crossings | every one listed, with its structure | signoff crossings passes | passes | signoff crossings |
| Equivalence | layout against RTL | passes | passes (A1 layout against the patched RTL's synthesis) | signoff equiv |
| fir_macs_per_cycle | at least 2.0 | 2.000 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | 6 | bench test=latency |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass | pass on the patched RTL (lines 98.8%, branches 98.3%, mutants 93.3% and 95.0%) | signoff bench, coverage, mutants |
| Respin A1 | spares only, no cell added, removed or moved | | 8 spares, 20 nets touched, cells 208,588 before and after; tie-highs 67.0 to 101.6 um and the flag island 79.2 um from their loads; 0 router violations, 1 antenna net; signoff frozen passes (0 changes to ports, tree, placement, base layers, pins, outline) but its goal cells_added reads 4 (at most 0), not understood (runs/016) | runs/016 |
| A0 to A1 XOR through Cont | empty | | 0 um2 on each of the 11 layers through Cont that the layouts hold; `make xor-bad` fails every bad case | make xor |
| CI (`make ci`) | about 20 minutes | passed in 1,562 s, `.ci/run` from a fresh clone of commit b717d9e with an empty HOME, on this machine beside other runs | | .ci/run |

After run 016, not yet in a run from a clean clone:

- The second timing-ECO pass (flow/backend.mk, ECO_PASSES) repairs on
  the extraction of the nets that the first pass created, and
  repair_design now runs only where the own counts find a slew,
  capacitance or fanout miss. Run 018 (flow of commit b717d9e) ran that pass on run 016's layout:
  sign-off (`--only slack,electrical,clocks`, in the trial's own
  folder) then read setup -0.082 ns at 1 endpoint (from -0.230) and hold
  met at every corner (from -0.034 ns), with slew, capacitance and
  fanout met. A third pass gained nothing (-0.085 ns on the flow's
  extraction). No full sign-off and no clean-clone run has this change.
- A respin that mends its antenna by jumpers on the touched nets' routes
  was tried on run 016's A0 database (run 018) and did not converge: the
  jumpers were placed on the detailed routes, the router's first
  iteration left 1,209 and then 2,038 violations, and it stopped twice on
  a pin without access point. It is not committed, and A1's antenna
  stays open.

The own checks (scripts/) each fail on a bad input, which their `-bad`
targets show: the four-state reset check on a design that is never reset,
the scan shift simulation on a cut chain and a wrong chain length, the
floorplan check on a macro turned R90, a layer above Metal5 and a logic cell
without a spare island in reach and with no spare area, the clock check on
a design without a tree, the reset-source check on a netlist whose macro
enable register is reset from the pin, and the reader of the router's
violation report in flow/route_repair.tcl on a report with an unknown line,
an unknown net, a wrong count and no file (`make route-report-bad`).

The A0 to A1 XOR (`make xor-bad`) fails on a moved cell, an added diode,
an unknown layer, a renamed top cell and a missing or unreadable file.

Known weaknesses, found by reading the code or by the runs and not yet
changed:

- The placement estimate is optimistic on the paths that fail after
  routing: on run 014's layout its worst endpoint read 1.27 ns better
  than the extraction (runs/015), since long nets route longer than
  their Steiner trees. Closure is judged at global route, whose
  estimate was fitted to the kit's extraction.
- The tree stage estimates every clock wire at the platform's 2.07
  ohm/um, while long trunk nets extract at 1.0 to 1.5 ohm/um, so the
  branches behind long trunks (acs_unit's) come out about 0.2 ns early
  after routing (runs/017). This is the rest of the clock check's miss.
- Repair leaves single-drive cells (sg13g2_nand3_1, sg13g2_a221oi_1,
  sg13g2_inv_1) on 90 to 175 fF in the worst path of run 016, and the
  register-index operand path into lane 1 runs 3,626 um.
- The program banks' fetch enable still follows the D3 hold of the same
  cycle (program_control, fetch = running & ~hold), the pattern that
  failed at the wide table. It met timing in runs 013, 014 and 016.
- The bench does not hold a wide instruction in D3 for exactly one cycle,
  stall it on a bank conflict, or read the wide table from the host while
  the front end is held; a directed case and a probe outside the bench
  covered those (design review R3-1).
- The A1 test of a clear in a saturating cycle expects exact results in a
  window that the A1 interface text calls not defined, worked out for a
  program without stalls.
- The kit's 512x32 SRAM layout has shapes on layer 235/4, which its layer
  table does not list. The XOR declares that layer known and compares it.
- No spares were added near the lanes' saturation nets: the flag's
  inputs run 494 and 740 um from the lanes to spare_island_16 in run 016,
  and the longer one broke the antenna rule in A1.
- The parallel-prefix adder is written out as a function three times, in
  rtl/alu_lane.v, rtl/mac_lane.v and rtl/address_unit.v, with different
  widths. One parameterized module would serve all three.
- The global router's -grid_origin option had no effect on the routes in
  this tool version, so the macros' pin edges were not aligned to its
  gcells.
- CI takes about 26 minutes against the aim of 20 (1,562 s at commit
  b717d9e); placement (17 minutes at twelve threads in run 016, 11 of
  them in global placement) is its critical part.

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
