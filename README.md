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

STATUS_TABLE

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
