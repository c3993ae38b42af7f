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

The figures below come from commit 94b7db4 and the runs named beside them.
The design is not signed off: routing, the clock tree, hold, the power grid
analysis, DRC and LVS have not been run, and a full `signoff run` has not
been made. signoff/pending lists what is open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | placed WNS no worse than -0.43 ns | +0.042 ns, TNS 0 (placement parasitics, ideal clocks) | runs/002 |
| Scan shift setup, slow corner | met | +3.08 ns | runs/002 |
| Cells | about 32,000 planned, 64,000 ceiling | 53,690 at synthesis without ABC buffers; 74,093 placed with buffers and ties | runs/001, runs/002 |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 | runs/001 |
| Utilization of the L | 50% at the floorplan | 52.6% after placement | runs/002 |
| fir_macs_per_cycle | at least 2.0 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | bench test=latency |
| Bench | every run passes | 12 of 12 | signoff --only bench, CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants, CI |
| Coverage | 90% lines and branches | 98.8% lines, 98.3% branches | signoff --only coverage, on e818dc9's tests |
| Capture register distance (DR-10) | at the macro pins | 22.6 to 26.5 um, 7.5 to 8.2 fF, F2 and M slack 1.23 ns | make macro-paths on runs/002 |
| Spare islands within 150 um | every logic cell | not met: 57 islands, farthest cell 393 um | make check-floorplan on runs/002 |
| Hold 50 ps, IR drop 3%, DRC, LVS | met | not run | |

The four-state reset check (scripts/reset_xcheck.sh) passes on the RTL and
fails, as it must, on a design that is never reset.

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
