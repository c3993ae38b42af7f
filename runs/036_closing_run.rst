.. ------------------------------------------------------------------
.. 036_closing_run.rst     make signoff of 8fdfba4
.. ------------------------------------------------------------------

Run 036: make signoff of 8fdfba4, the far-group feed of the tree
================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh clone of commit
8fdfba4 with an empty build folder, started at 19:27 UTC on 2026-12-22.
Until 21:05 run 035 ran beside it at nice 10.

Commit 8fdfba4 feeds each far leaf group of the tree from the cheapest
net of its own branch (distance at 0.25 ps/um, plus 0.12 ns for a leaf
net), gives core_clk's leaves six balancing rounds instead of three, and
lets the timing ECO run up to five passes. A trial of the tree stage
alone on run 035's placement (3 threads, register arrivals at the slow
corner on the placement estimate, by a hand script) decided the first
two:

==========================================  ===============  ===============
Tree of run 035's placement                 Earliest (ns)    Latest (ns)
==========================================  ===============  ===============
Run 035's tree (parent feed, 3 rounds)      1.810            2.545
Cheapest feed, 3 leaf rounds                1.556            2.260
Cheapest feed, 6 leaf rounds                1.814            2.260
==========================================  ===============  ===============

With three rounds, groups now fed from an upper net near them stayed
early (operand_stage.b_mac1[10] behind three delay buffers at 1.556 ns).

Flow lines, slow corner, func mode, 7.692 ns:

===========================================  ====================  ====================
Stage                                        Run 035 (ns)          Run 036 (ns)
===========================================  ====================  ====================
Placement, after repair                      -0.813 / -17.269      -0.813 / -17.269
Tree, after repair                           -0.441 / -0.470       -0.386 / -0.392
Global route, before repair                  -2.131 / -435.8       -2.073 / -449.1
Global route, after repair                   -0.023 / -0.040       -0.024 / -0.024
Overflow                                     0                     0
Antenna nets after the first route           49                    45
Extracted, before the first ECO pass         -0.475 / -3.299       -0.382 / -2.984
First ECO pass, in its session               not reached           +0.125 / 0
Extracted, before the second pass            not reached           +0.020 / 0
===========================================  ====================  ====================

Hold at the fast corner, extracted: -0.006 ns before the ECO, +0.023 ns
after the first pass. The first pass added 13 cells, resized or moved
73, routed 318 nets again with no router violation and mended 4
antenna nets in two rounds. Passes 2 to 5 found nothing missed and kept
the database; each still extracted (about 3 minutes a pass), which a
later change can save by stopping at the first pass that finds nothing.

Clock arrivals at core_clk's registers, slow corner, on the routed
database with the first pass's extraction (hand script, 7,130
registers): 1.741 to 2.432 ns, median 2.013 ns; 0.1% before 1.791 ns
and 0.1% after 2.431 ns. The tree stage's estimate had read 1.814 to
2.260 ns. As in run 035, the latest registers (2.43 ns) are those of
tap clkbuf_tap_northwest_1_2 (program banks' read registers, the host
engine's request data), behind the buffers that split the tap's nets to
fanout 8; the six rounds raised the median by 0.09 ns and that tap with
it. The far-group feed took the tree estimate's outlier away, but the
extraction's spread, about 0.69 ns, is wider than run 035's 0.624 ns:
this change did not mend the core clock spread.

runs/036_layout.png is the routed A0 layout of this run, drawn from its
GDS by `make layout-image-final`.

Sign-off of downham_dsp_130 failed the slack check on hold at the fast
corner, func and shift: -0.026 ns, 10 of 15,469 endpoints, input port
dfe_data[30] to sample_fifo.sample_word[30]; the final stage read
-0.045 ns (TNS -0.463 ns) there and the timing ECO's passes +0.023 ns.
The capture register hangs behind a leaf delay buffer at 1.013 ns
(fast), 0.19 ns after alu_lane_1.e3_result[29], the register at the
mean arrival from which sign-off's port budget counts. A hand script on
routed_eco.odb with the second pass's extraction read the endpoint at
-0.033 ns with the fast corner alone and at +0.08 ns with the slow and
fast corners loaded in one session (worst hold at fast -0.033 against
+0.023 ns): the ECO's two-corner session picks the reference register
differently, and so did not repair the miss.

Of the own checks, reset-xcheck, check-floorplan and scan-shift passed
and failed on their bad inputs; macro-paths and power-sources-check
ran without error; check-clocks failed on core_clk_spread (0.691 ns
slow, acs_unit.lower_metrics[14] at 1.741 ns to
host_interface.engine.memory_request_data[10] at 2.432 ns) and passed
the rest (7 to 10 levels; host_clk 0.180 ns). The remaining own checks,
the other three sign-off configurations, the respin, the XOR and the
views had not finished when this record was written.

By 23:13 UTC the sign-off run of downham_dsp_130 had passed every
other check that had reported (design, size, structure, placement,
antenna, grid, bench, crossings, equiv, coverage, macros, parasitics,
electrical, corners, exceptions, clocks, constrained, sdc, power,
routing, rtl, ir, gatesim, lvs, mutants); drc and the goals were still
running. The A1 respin (eco/respin.tcl, spares only) connected the
ACS tie inputs to spare tie-high cells 22.9 to 132.5 um away and the
lanes' saturation flags to spare_island_16 over 896.1 um (mac_lane_0)
and 1,023.1 um (mac_lane_1) of input wire, each cut by spare inverters;
its sign-off runs had not reported. Read again from its report
(build/eco/reports/routed_eco.txt, "repeat" lines): each flag leaves
its lane through a spare inverter 16.5 um (mac0_saturated,
spare_island_68) and 19.6 um (mac1_saturated, spare_island_69) from its
register, then runs 896.6 and 1,004.9 um in four stages each to the
NOR2 in spare_island_16 beside the status logic. Run 029's 4.8 and
14.2 um are the same first-spare measure; this record and the README
had at first set the whole input wire against them.
