# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout of run 014, from its final GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 014 (runs/014: the RTL of commit 094c957
and the flow files of commit 3ee0f63, built in build/flow from
synthesis to the GDS, the timing ECO included, on twelve threads) and
from its sign-off run, recorded in runs/signoff.csv by
`signoff run --record`, unless a row names another run. The design is
placed, clocked, routed with no router violation and no antenna
violation, repaired on extracted parasitics by the timing ECO, and
streamed to a GDS (the picture above). It is not signed off. Sign-off
passes every check but these, which stay open in signoff/pending: setup
at the slow corner in func misses by 0.680 ns at 43 endpoints, all in the
MAC lanes' accumulate stage; two SRAM data pins are over their slew
limit; one register clock pin is over the clock slew limit at the
typical corner. Hold is met at every corner, and DRC and LVS are clean. The project's own
clock check fails on the core clock's spread and insertion delay.

Since run 014 the timing ECO estimates the nets that its repair creates
(commit b35b7e2). A second ECO pass with that change, on run 014's
layout, took the flow's extracted setup from -0.651 to -0.214 ns
(runs/014); no run has yet built a database with it from the start, and
sign-off has not timed it.

The A1 respin was not made on run 014's database in this run; its
rehearsal on run 013 and its bench (on the patched RTL) are the latest
A1 figures.

The RTL changed once after the freeze, at commit 094c957, for the
wide-table read enable that missed setup by 1.024 ns in run 013 (design
review R3-1). The outline of the L is held by the locked limits
(die_area_um2, the bounding box).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | -0.680 ns, TNS -14.22 ns, 43 of 14,671 endpoints (mac_lane_0.e4_accumulator_select[5] to e5_result[26], through a fanout buffer that the timing ECO added) | signoff, run 014 |
| Setup, other modes and corners | WNS at least 0 | met (func fast, shift slow and fast) | signoff, run 014 |
| Hold, every mode and corner | at least 0 | met | signoff, run 014 |
| Flow against sign-off, same layout | within about 20 ps | func slow setup -0.680 ns (TNS -14.221) against -0.680 ns (TNS -14.22), with the capacitance-only factors of commit 30399a8; -0.651 ns with the factors that built run 014 | runs/014 |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 pins over slew (program_memory_bank0 A_DIN[24] 0.657 ns and A_DIN[30] 0.637 ns against 0.595); capacitance and fanout met | signoff electrical, run 014 |
| Clock slew at the registers | 150 ps | 166.7 ps at 1 of 7,094 clock pins at the typical corner (operand_stage.a_mac1[10]) | signoff clocks, run 014 |
| Operand buses into the lanes | met, full cycle (stage B) | worst +0.106 ns (register index of lane 1, 15 stages, 3,489 um); X +1.597, Y +1.831, register file +1.426 ns | make operand-paths, run 014 (flow extraction) |
| Cells | about 32,000 planned, 64,000 ceiling | 60,569 at synthesis without ABC buffers (size check passes); 75,606 placed | check-floorplan, run 014 |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | runs/001 |
| Utilization of the L | 50% at the floorplan | 53.8% placed | check-floorplan, run 014 |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.30% of cell area (24,738 um2); farthest cell 142.9 um from one of 69 islands; ACS island 70.1 um from its tie_in loads | check-floorplan, run 014 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | check-floorplan, run 014 |
| Global routing | no overflow | 0 overflow | runs/014 |
| Detailed routing | no violation | 1 after the first pass (a supply stack over x_memory_bank1 A_BIST_EN), 0 after the route repair and after the timing ECO; signoff routing passes | runs/014 |
| Antenna | none | 0 nets over the ratio; signoff antenna passes | runs/014 |
| Static IR drop | 3% per rail | 0.09% worst rail (1.11 mV) at 66.9 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | signoff ir, run 014 |
| DRC | clean | clean (the 326 M1.b of run 013 are gone with the rail ends cut back); density not checked by sign-off | signoff drc, run 014 |
| LVS | clean | clean | signoff lvs, run 014 |
| Core clock spread at the registers | 0.50 ns (own target) | 1.390 ns slow, 0.581 ns fast, the latest being spare flops (spare_island_00); insertion 2.51 to 3.90 ns slow against 3.5 | check-clocks, run 014 final database |
| Post-tree hold at the SRAM pins (DR-11) | 50 ps | +0.120 ns slow, +0.030 ns fast after 63 delay cells on 44 pins | runs/014 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 of 959 or 960 core_clk flops, 1 of 376 host_clk flops; flush and pattern pass on the routed netlist | make scan-shift, run 014 final database |
| Clock-domain crossings | every one listed, with its structure | signoff crossings passes | signoff, run 014 |
| fir_macs_per_cycle | at least 2.0 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | bench test=latency |
| Bench | every run passes | 12 of 12 runs, 16 of 16 items; gate-level runs on both netlists pass | signoff bench, gatesim, run 014 |
| Coverage | 90% of lines and branches | passes | signoff coverage, run 014 |
| Mutants | 85% of 30, 70% of 20 | passes | signoff mutants, run 014 |
| A1 bench | every run passes, both changes tested | 12 of 12 runs, coverage 98.8% of lines and 98.3% of branches, mutants 28 of 30 and 19 of 20, on the patched RTL | signoff bench, coverage, mutants on signoff/downham_dsp_a1.toml |
| Respin A1 rehearsal | spares only, equivalent | on the run-013 routed database: 8 spares, no cell added, removed or moved, 19 nets routed again with 0 router violations and 0 antenna nets; signoff frozen and equiv pass on the A1 layout | runs/013 |
| A0 to A1 XOR below Metal1 | empty | every compared layer 0 um2 on the run-013 A0 GDS and its A1 rehearsal GDS; `make xor-bad` fails every bad case | make xor, run 013 layouts |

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

- The timing ECO repairs with the extracted parasitics of the nets that
  exist, but the nets that its own buffers create have none in that
  session, so it times them as ideal wires. In run 014 it put a
  sg13g2_buf_2 (fanout40910) on a MAC lane's accumulator select with
  493 fF of wire (1.27 ns of slew), which is the worst path that sign-off
  found. A second pass that estimates those nets from their global routes
  was tried after the run (runs/014) and is not yet in the flow.
- Run 014 was built with resistance and capacitance scaled by 1.11 and
  0.89. The flow now scales capacitance alone by 1.12 and 0.88, as
  sign-off does, which matches sign-off's setup on run 014's layout
  exactly; no run has yet been built with it.
- The core clock spreads 1.39 ns at its registers at the slow corner in
  run 014 (0.58 ns fast) against the own 0.50 ns, and the latest register
  (a spare flop of spare_island_00) is 3.90 ns from the clock pin against
  3.5 ns. The spare flops sit on leaves at the end of the tree; without
  them the latest registers are the program bank capture registers
  (placement estimate in runs/014).
- The program banks' fetch enable still follows the D3 hold of the same
  cycle (program_control, fetch = running & ~hold), the pattern that
  failed at the wide table. It met timing in runs 013 and 014.
- The bench does not hold a wide instruction in D3 for exactly one cycle,
  stall it on a bank conflict, or read the wide table from the host while
  the front end is held; a directed case and a probe outside the bench
  covered those (design review R3-1).
- The A1 test of a clear in a saturating cycle expects exact results in a
  window that the A1 interface text calls not defined, worked out for a
  program without stalls.
- The kit's 512x32 SRAM layout has shapes on layer 235/4, which its layer
  table does not list. The XOR declares that layer known and compares it.
- The flag island of the respin lay 136.9 um from its loads in the
  rehearsal, close to the 150 um reach (runs/011); no spares were added
  near the lanes' saturation nets.
- The parallel-prefix adder is written out as a function three times, in
  rtl/alu_lane.v, rtl/mac_lane.v and rtl/address_unit.v, with different
  widths. One parameterized module would serve all three.
- The global router's -grid_origin option had no effect on the routes in
  this tool version, so the macros' pin edges were not aligned to its
  gcells.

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
| `make signoff` | Every A0 stage from a clean checkout to the GDS, the timing ECO included, every own check with its bad input and the recorded `signoff run`; then the A1 respin and its sign-off run, the hand-off views of both revisions and the A0 to A1 XOR |
| `make cases` | Regenerates the test cases in tests/cases from their assembly and the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | The flow stages, each restarting from the database of the stage before |
| `make cts`, `grt`, `route`, `timing-eco`, `final` | Clock tree, global routing with its repair, detailed routing (a first pass, then a stage that repairs antennas and the router's last violations), the scripted ECO that mends slew, capacitance, setup and hold on extracted parasitics, and the final database with its slow and fast views |
| `make views`, `views-a1` | Hand-off views of A0 or A1: GDS, LEF, Liberty at the slow, typical and fast corners, netlist with and without supply pins, SPEF at each RC corner, SDC of each mode (doc/integration.rst) |
| `make xor` | KLayout XOR of the A0 and A1 GDS on every layer below Metal1 and Cont (scripts/gds_xor.py) |
| `make operand-paths` | Worst path of each operand bus into each lane, with stages and wire, for the run records |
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
