# downham-dsp

downham-dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband: it
runs the speech codec, the equalizer and the channel decoder. It is built in
IHP SG13G2 at 117 MHz (slow corner, 1.08 V, 125 C) with nine of the kit's SRAM
macros in an L-shaped outline, and is handed to chip integration as one flat
hard block, `downham_dsp`. A metal-only respin (A1) follows the base revision
(A0).

![Routed A0 layout of run 013, from its final GDS](runs/layout.png)

The datasheet is in doc/: the specification (doc/specification.rst), the
ports, registers and host packets (doc/interface.rst), the instruction set
(doc/instruction_set.rst) and the design review (doc/design_review.rst).

## Status

The figures below come from run 013 (runs/013: the frozen RTL of commit
68245c4 and the flow files of commit 13e0565, built in one folder from
synthesis to the GDS) unless a row names another run. The design is
placed, clocked, routed with no router violation and no antenna
violation, and streamed to a GDS (the picture above). Two full sign-off
runs were made on it, in both modes at the slow, typical and fast
corners: one on the GDS as first streamed, and one, recorded in
runs/signoff.csv (written by `signoff run --record`), after two supply
stacks over port pins were taken out and the clock-domain crossings were
listed. In the second every check passes except these, which stay open
(its outline goal failed too, on the L's area, which die_area_um2 does
not measure; the goal now holds the bounding box and passes): setup at the slow corner misses by
1.024 ns and hold at the fast corner by 0.049 ns; slew, capacitance and
fanout limits are missed at 63 pins and clock slew at 3; and DRC finds
326 Metal1 spacing errors (M1.b) where the Metal1 rails end at the SRAMs'
side edges. It is not signed off. signoff/pending lists every open item
with its figure.

The RTL is frozen at commit 68245c4, the last commit that changed rtl/.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and the outline of the L is held as a goal on die_area_um2
in signoff/downham_dsp.toml.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | WNS at least 0 | -1.024 ns, TNS -73.45 ns, 343 of 14,669 endpoints (wide_table_high.read_data[8] to wide_table_low A_REN) | signoff, run 013 |
| Setup, other modes and corners | WNS at least 0 | met (func fast, shift slow and fast) | signoff, run 013 |
| Hold, fast corner | at least 0 | -0.049 ns, 8 endpoints, func and shift (acs_unit.held.held_decisions[11] to survivor_memory A_DIN[15]) | signoff, run 013 |
| Hold, slow corner | at least 0 | met | signoff, run 013 |
| Slew, capacitance, fanout | Liberty and SDC limits | 53 pins over slew (worst 4.05 ns against 2.51), 6 over capacitance (352 fF against 300), 4 clock buffers driving 16 (limit 8) | signoff electrical, run 013 |
| Clock slew at the registers | 150 ps | 170.8 ps at 3 of 7,094 clock pins at the typical corner | signoff clocks, run 013 |
| Cells | about 32,000 planned, 64,000 ceiling | 60,699 at synthesis without ABC buffers (size check passes); 75,361 placed | check-floorplan, run 013 |
| ACS_BUTTERFLIES | 2 to 8, nearest 32,000 cells | 2 (53,690 cells at the first synthesis) | runs/001 |
| Utilization of the L | 50% at the floorplan | 49.9% at the floorplan, 52.9% placed | check-floorplan, run 013 |
| Spare cells | 2% of cell area, no logic more than 150 um from an island | 2.36% of cell area (24,741 um2); farthest cell 142.4 um from one of 69 islands | check-floorplan, run 013 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | check-floorplan, run 013 |
| Global routing | no overflow | 0 overflow, 37.5% usage | runs/013 |
| Detailed routing | no violation | 25 after the first pass, 0 after the route repair; signoff routing passes | runs/013 |
| Antenna | none | 387 diodes, 0 nets over the ratio; signoff antenna passes | runs/013 |
| Static IR drop | 3% per rail | 0.08% VDD, 0.09% VSS (0.95 and 1.07 mV worst) at 65.1 mW, fed at the 450 points a rail under the chip's TopMetal2 straps | signoff ir, run 013 |
| DRC | clean | 326 of M1.b (Metal1 space 0.18 um), all where Metal1 rails end at SRAM side edges; no other rule | signoff drc, run 013 final GDS |
| LVS | clean | clean; the GDS as first streamed had 4 port pins shorted to VSS under supply stacks, taken out by final.tcl | signoff lvs, run 013 |
| Core clock spread at the registers | 0.50 ns (own target) | 0.999 ns slow, 0.440 ns fast (extracted); insertion 2.18 to 3.18 ns slow | check-clocks, run 013 final database |
| Post-tree hold at the SRAM pins (DR-11) | 50 ps | +0.050 ns slow, +0.030 ns fast after 41 delay cells on 26 pins | runs/013 |
| Capture registers (DR-10) | at the macro pins | 22.0 to 26.5 um, 7.5 to 8.2 fF, M read slack 1.23 ns (placement estimate) | make macro-paths, run 012 |
| Scan chains | 8, none across a clock | 7 of 959 or 960 core_clk flops, 1 of 376 host_clk flops; flush and pattern pass on the routed netlist | make scan-shift, run 013 final database |
| Clock-domain crossings | every one listed, with its structure | 568 crossings under 4 entries (signoff/downham_dsp.crossings.toml); signoff crossings passes | signoff, run 013 |
| fir_macs_per_cycle | at least 2.0 | 2.000 | bench test=workload |
| acs_cycles_per_step x butterflies | at most 8 | 4 x 2 = 8 | bench test=workload |
| Load to accumulator | at most 6 cycles | 6 | bench test=latency |
| Bench | every run passes | 12 of 12 runs, 16 of 16 items; gate-level runs on both netlists pass | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Respin A1 rehearsal | spares only, equivalent | on the run-013 routed database: 8 spares, no cell added, removed or moved, 19 nets routed again with 0 router violations and 0 antenna nets; signoff frozen and equiv pass on the A1 layout; flag setup +3.046 ns, hold +0.245 ns, ACS loop unchanged | runs/013 (tree database: runs/011) |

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
- The core clock spreads 1.00 ns at its registers at the slow corner on
  the extracted layout of run 013 (0.44 ns fast), over the 0.50 ns that
  scripts/check_clocks.tcl allows. The wide-table capture banks are the
  latest registers, since their tree nets pass two more buffers at the
  wide channel's open end.
- The flow does not time with sign-off's 5% on-chip variation or its
  maximum-RC scaling before routing: the nominal extraction of run 013 read
  -0.391 ns where sign-off read -1.024 ns. Only flow/timing_eco.tcl times
  that way, and its detailed routing did not converge in run 013 (likely
  because it extracts in the session that routes; see the script).
- The grid's Metal1 rails end at the SRAMs' side edges, 0.06 um from the
  macros' own Metal1, which breaks M1.b 326 times. A halo on the macro grid
  (define_pdn_grid -halo) did not move the rail ends in a trial of pdn.tcl
  on the run-013 floorplan, so the fix is still to be found.
- Supply stacks over signal pins are taken out after routing
  (flow/stacks.tcl: at macro pin edges in route_repair.tcl, at port pins in
  final.tcl). The grid itself should leave those stacks out.
- The timing ECO, the route repair and the respin read a routed database
  in a fresh session; the router then rejected the wires of some nets at
  macro edges and ports (DRT-1010) in the ECO, which takes their wires
  off first.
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
