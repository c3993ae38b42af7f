# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout, first detailed-route pass of run 012, from its GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 012 (runs/012: the files of commit 51cf6dc,
built in one folder from synthesis through detailed routing) unless a row
names another run. The design is placed, clocked and globally routed with no
overflow on its designed floorplan. Detailed routing ran its 64 passes down
to 25 violations, and a GDS was streamed from that first-pass database (the
picture above). The antenna rounds that follow it were still running, and
the sign-off run on that GDS had only been started, when these figures were
taken, so DRC, LVS, IR drop and extracted timing have no result yet. It is
not signed off. signoff/pending lists every open item with its figure.

The RTL is frozen at commit 68245c4, the last commit that changed rtl/.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and the outline of the L is held as a goal on die_area_um2
in signoff/downham_dsp.toml.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | WNS at least 0 | -0.008 ns, TNS -0.008 ns at global route after repair (global-route parasitics); -0.082 ns after the tree; not yet from extracted parasitics | runs/012 |
| Hold, both corners | at least 0 | +0.064 ns slow, -0.003 ns fast at global route after repair; not yet from extracted parasitics | runs/012 |
| Scan shift | setup and hold met | +3.446 ns setup at placement; not yet timed on the routed layout | runs/012 |
| Cells | about 32,000 planned, 64,000 ceiling | 60,699 at synthesis without ABC buffers; 75,022 placed; not counted yet in the final netlist | runs/012 |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | runs/001 |
| Utilization of the L | 50% at the floorplan | 49.9% at the floorplan, 52.8% placed | check-floorplan, run 012 |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.37% of cell area (24,738 um2); farthest cell 142.8 um from one of 69 islands | check-floorplan, run 012 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | check-floorplan, run 012 |
| Global routing | no overflow | 0 overflow, 37.5% usage | runs/012 |
| Detailed routing | no violation | 25 after 64 passes (21 shorts and 3 spacing on Metal2, 1 short on Metal3), 6.0 m of wire | runs/012 |
| Antenna | none | 335 diodes put in at global route; 44 nets over the ratio after detailed routing, before the repair rounds | runs/012 |
| Static IR drop | 3% per rail | not run (needs the routed database); feed points under the chip's TopMetal2 straps are in signoff/downham_dsp.power.toml | not run |
| DRC, LVS | clean | not run yet on the first-pass GDS | not run |
| Power | reported | not run | not run |
| Core clock spread at the registers | 0.50 ns (own target) | 0.808 ns slow, 0.504 ns fast; insertion 2.48 to 3.29 ns slow | check-clocks on the tree of run 012 |
| Post-tree hold at the SRAM pins (DR-11) | 50 ps | +0.030 ns at both corners after 40 delay cells on 24 pins | runs/012 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 of 959 or 960 core_clk flops, 1 of 376 host_clk flops; flush and pattern pass | make scan-shift, run 012 placement |
| fir_macs_per_cycle | at least 2.0 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | bench test=latency |
| Bench | every run passes | 12 of 12 runs, 16 of 16 items | signoff bench |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Respin A1 rehearsal | spares only, equivalent | 8 spares, no cell added or moved; equiv, frozen and goals pass; flag setup +3.791 ns | runs/011 |

The own checks (scripts/) each fail on a bad input, which their `-bad`
targets show: the four-state reset check on a design that is never reset,
the scan shift simulation on a cut chain and a wrong chain length, the
floorplan check on a macro turned R90, a layer above Metal5 and a logic cell
without a spare island in reach and with no spare area, the clock check on
a design without a tree, the reset-source check on a netlist whose macro
enable register is reset from the pin, and the reader of the router's
violation report in flow/route_repair.tcl on a report with an unknown line,
an unknown net, a wrong count and no file (`make route-report-bad`).

Known weaknesses, found by reading the code or by the runs and not yet
changed:

- The parallel-prefix adder is written out as a function three times, in
  rtl/alu_lane.v, rtl/mac_lane.v and rtl/address_unit.v, with different
  widths. One parameterized module would serve all three. The RTL is now
  frozen, so this stays unless a report calls for a change there.
- The core clock spreads 0.81 ns at its registers at the slow corner, over
  the 0.50 ns that scripts/check_clocks.tcl allows. The wide-table capture
  banks are the latest registers, since their tree nets pass two more
  buffers at the wide channel's open end.
- The ACS spare island lies over 500 um from the compare-selects, so the
  respin takes its constant 1 from spare inverters elsewhere, and the flag
  island of the respin lies 136.9 um from its loads, close to the 150 um
  reach (runs/011).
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
| `make signoff` | Every stage from a clean checkout to the GDS, every own check with its bad input, then the full `signoff run` |
| `make cases` | Regenerates the test cases in tests/cases from their assembly and the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | The flow stages, each restarting from the database of the stage before |
| `make cts`, `grt`, `route`, `final` | Clock tree, global routing with its repair, detailed routing (a first pass, then a stage that repairs antennas and the router's last violations), and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make timing-eco` | Scripted setup and hold ECO on the routed database, timed as sign-off times; not in the chain to the GDS, since its detailed routing did not converge in run 013 |
| `make layout-image-final` | Picture of the routed GDS |
| `make check-floorplan` | Holds the placed design to the floorplan, spare and scan targets: utilization over the L, spare area and reach, routing layers |
| `make check-clocks` | Insertion delay and spread at the register clock pins, one corner a session |
| `make reset-sources` | DR-9: the registers before every macro enable and address pin are reset from the core reset synchronizer |
| `make reset-xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift` | Flush and pattern through every scan chain of the stitched netlist |
| `make macro-paths` | Distance, load and slack from every macro output to its capture register |
| `make power-sources` | Writes the IR-drop feed points under the chip's TopMetal2 straps (signoff/downham_dsp.power.toml) |
| `make eco-bench`, `eco-synth`, `eco-rehearsal` | The A1 respin: bench and synthesis of the patched copy, and the ECO script on the A0 tree database |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |

Flow stages are redone when the content of their inputs changes, not their
dates. Each `-bad` target (for example `make check-floorplan-bad`) runs a
check on a bad input and succeeds only if the check fails.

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
