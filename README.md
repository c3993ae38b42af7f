# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Placed A0 layout](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from commit 9c1a689 (placement, runs/005, repeated
exactly by a CI run from a clean clone of f5891df) and commit 703472e (scan
chains, runs/008), and the runs named beside them. The design is placed on
its designed floorplan with timing met at the slow corner, and is not signed
off: it has not been routed, the clock tree and hold exist only as a trial
(runs/006 and runs/007), and power, IR drop, DRC and LVS have not been run,
nor has a full `signoff run`. signoff/pending lists every open item with its
figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | placed WNS no worse than -0.43 ns | +0.025 ns, TNS 0 (placement parasitics, ideal clocks, scan flops, 5% OCV); +0.021 ns with the chains stitched | runs/005, runs/008 |
| Scan shift setup, slow corner | met | +3.018 ns | runs/005 |
| Cells | about 32,000 planned, 64,000 ceiling | 60,717 at synthesis without ABC buffers, 73,501 placed with buffers and ties | runs/005 |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | runs/001 |
| Utilization of the L | 50% at the floorplan | 49.9% at the floorplan, 52.2% after placement | runs/005 |
| Spare islands | 2% of cell area, every logic cell within 150 um | 68 islands and the ACS island, farthest cell 140.4 um | runs/005 |
| fir_macs_per_cycle | at least 2.0 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | bench test=latency |
| Bench | every run passes | 12 of 12 | CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | CI |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | signoff --only coverage on e818dc9 |
| Capture registers (DR-10) | at the macro pins | 22.6 to 26.5 um, 7.5 to 8.2 fF, F2 and M read slack 1.23 ns | make macro-paths, runs/002 and the CI run of f5891df |
| Post-tree hold at the SRAM pins (DR-11) | 50 ps | +0.030 ns at both corners after 225 delay cells (trial) | runs/007 |
| Routing, IR drop 3%, DRC, LVS | met | not run to completion | runs/006, runs/007 |
| Scan chains | 8, none across a clock | 7 of 949 or 950 core_clk flops, 1 of 376 host_clk flops; flush and pattern pass | runs/008 |

The four-state reset check (scripts/reset_xcheck.sh) passes on the RTL and
fails, as it must, on a design that is never reset. The scan shift
simulation (scripts/scan_shift_sim.sh) runs in CI on the placed netlist, and
fails, as it must, on a cut chain and on a wrong chain length.

Known weaknesses, found by reading the code and not yet changed:

- The parallel-prefix adder is written out as a function three times, in
  rtl/alu_lane.v, rtl/mac_lane.v and rtl/address_unit.v, with different
  widths. One parameterized module would serve all three. It was left as it
  is because any change to these adders needs the bench and a new placement
  to show the timing of runs/005 still holds.
- The DR-9 check that the macro-enable and port registers of the final
  netlist take the clock-edge reset has not been written.

## Build

The tools the project needs are those of the `chip` machine image:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges the design and is not part of this repository. Only
`SIGNOFF PASS` from `signoff run signoff/downham_dsp.toml` counts as signed
off.

| Target | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants, flow to placement, `signoff --early`, floorplan check |
| `make cases` | Regenerates the test cases in tests/cases from their assembly and the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | The flow stages, each restarting from the database of the stage before |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make macro-paths` | Distance, load and slack from every macro output to its capture register |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `route`, `final` | Clock tree, routing, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make reset-xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift` | Flush and pattern through every scan chain of the stitched netlist |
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
| flow/ | Synthesis settings and the floorplan, power grid and placement stages |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the list of open items |
| doc/ | Datasheet |
| runs/ | Table of runs and a record of each run that decided something |
