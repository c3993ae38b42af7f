.. ------------------------------------------------------------------
.. 013_routed_and_signed_off.rst     routed database, repair and sign-off
.. ------------------------------------------------------------------

Run 013: routed database, repair and the full sign-off run
==========================================================

The run took the frozen RTL (commit 68245c4) from synthesis to a GDS in
one build folder (build/flow), on eight threads to global route and on
fourteen for detailed routing. Its flow files are those of commit 13e0565,
but for two things, named where they come in: the route repair wrote its
database as routed_repaired.odb (linked as routed.odb of the folder that
the final stage read), and the timing ECO, since taken out of the chain,
ran on it and was stopped.

Floorplan: wide-table pins on the track grid
--------------------------------------------

A first start of the run, on the floorplan of run 012, was stopped at the
router's pin access: it reported every pin of wide_table_high and
wide_table_low that misses the Metal2 tracks in x, 157 a macro, as having
no access point on the routing grid (DRT-0418). The SRAM pins stand on a
0.51 um pitch against tracks every 0.48 um, so about half of every macro's
pins miss a vertical track. The other macros' pin rows lie across a
horizontal track, along which the router reaches them; the wide tables'
did not. The floorplan now shifts each macro by at most half a track
pitch to put its pin row across one::

    floorplan: wide_table_high.macro moved -0.210 um to put its pin row on a horizontal track
    floorplan: wide_table_low.macro moved +0.170 um to put its pin row on a horizontal track

The router of this run reported no DRT-0418.

Placement, tree and global route
--------------------------------

::

    crossings placed: 140 signal nets cut, 279 buffers
    timing placed func slow wns 0.021 tns 0.000   (placement parasitics)
    timing placed shift slow wns 3.146 tns 0.000
    PASS  utilization  52.9% of the L (cells 1047341 um2, macros 722201 um2)
    PASS  spare_reach  69 islands, farthest cell 142.4 um
    PASS  spare_area   2.36% of cell area, 24741 of 1047341 um2
    clock gate balancing: 18 buffers in front of clock gates
    hold repair: 8 kept nets released, each still on its driver
    hold cells total 390, of which 41 delay 26 SRAM input pins
    timing repaired   slow setup wns  -0.140  hold wns 0.047
    timing repaired   fast setup wns   2.452  hold wns 0.030
    hold repaired   slow SRAM inputs  578  worst   0.050 ns  violated 0
    hold repaired   fast SRAM inputs  578  worst   0.030 ns  violated 0
    overflow global route: total 0 (37.46% usage)
    timing repaired   slow setup wns  -0.089 tns -0.114  hold wns 0.050
    timing repaired   fast setup wns   2.491 tns  0.000  hold wns 0.030
    antenna diodes after global route: 306

Hold repair now releases the kept respin nets for the time of the repair
and checks that each keeps its name and driver (flow/common.tcl). In runs
012 and 013 before it, mac1_saturated held a scan input of
mac_lane_1.e5_result[7] 0.104 ns short at the fast corner after the tree.

Detailed route
--------------

The first pass (route.tcl) ran 11:38 to 13:19::

    iteration 0    28,773 violations
    iteration 3       291
    iteration 7        28
    iteration 63       25   (24 shorts, spacing on Metal2; 1 short on Metal3)
    Total wire length = 6,010,058 um
    antenna nets first pass: 40

Every one of the 25 lay on Metal2 between VDD and a net of a pin of
wide_table_low, at y = 1576.1 um. The grid joins each Metal1 rail to the
TopMetal1 straps by a stack of vias 4 um wide; the rail above
wide_table_low runs 0.49 um from its pin edge, so its stacks stand over
the pins beneath them. The other macros' rails are 1.2 um and more from
their pin edges. The route repair stage (route_repair.tcl) takes out the
stacks within 1 um of a macro pin edge, takes the wires off the nets that
the violation report names and routes again, with diodes on the nets over
the antenna ratio::

    pin edges: 11 supply stacks within 1 um of a macro pin edge taken out (66 shapes)
    first pass: 25 router violations on 21 signal nets
    round 1: 25 router violations, 40 antenna nets
    round 2: 0 router violations, 5 antenna nets
    router violations: 0
    antenna nets left: 0
    antenna diodes: 387

The rows along a pin edge hold no logic (15 um keep-out), and the rail
stays joined to the straps beyond the macro's end.

After the run, route_repair.tcl was changed to take out these stacks
through flow/stacks.tcl, the procedure that final.tcl uses for port pins.
Run alone on this run's first-pass database, the changed procedure took
out the same 11 stacks (66 shapes); the route repair stage itself was not
run again with it.

Timing ECO, stopped
-------------------

timing_eco.tcl extracted the repaired layout. With the kit's nominal
rules it read -0.391 ns at the slow corner; sign-off of the same layout
read -1.024 ns. The stage then timed as sign-off does (capacitance times
1.12 at the slow corner and 0.88 at the fast one, 5% on-chip variation)
and read the same figures as sign-off::

    timing extracted  slow setup wns  -1.024 tns -73.445  hold wns  0.013
    timing extracted  fast setup wns   2.642 tns   0.000  hold wns -0.068
    eco: 171 cells added, 187 resized or moved, 77914 locked
    eco: 848 nets routed again

repair_design, repair_timing -setup (to +0.050 ns in the session, one
endpoint short of the 0.05 ns margin) and hold repair (92 cells) went
through. Its detailed routing did not: on reading the routed database
afresh, the router stopped on non-orthogonal wires of untouched nets with
a pin at a macro edge or a port (DRT-1010, 43 nets at one start and 36
more at the next). With the wires of all 2,027 such nets taken off
ahead of routing, its first pass ended with 1,030,116 violations, and it
was stopped. The stage was then taken out of the chain (make timing-eco
keeps it). The final database is the route repair's, before any timing
ECO.

Final views and sign-off
------------------------

final.tcl took out two more supply stacks, those within 1 um of a port
pin: the pre-ECO sign-off had found four pins of the south edge
(sram_req_wdata[14], [15], sram_rsp_data[20], [21]) shorted to VSS on
Metal2 under the outermost rail's stacks::

    final: 2 supply stacks within 1 um of a port pin taken out (12 shapes)

Sign-off
--------

Two full runs of signoff/downham_dsp.toml were made on this database, in
both modes at the slow, typical and fast corners. The first ran on the
GDS as first streamed, before the two port-pin stacks went and before the
crossings were listed, and ran every check to its end in 85 minutes of
decks. Its last lines::

    figures: synth_cells=1.2629e+05 die_area_um2=4.4567e+06 cell_area_um2=1.1384e+06
             wire_length_um=6.0107e+06 power_mw=65.075 period_ns=8.547
             setup_slack_ns=-1.0236 hold_slack_ns=-0.049161 timed_endpoints=39765
    SIGNOFF FAIL downham_dsp (not signed off): 6 passed; failed: gatesim, equiv,
    rtl, structure, placement, macros, grid, antenna, power, ir, corners,
    parasitics, sdc, constrained, exceptions; open: crossings, routing, drc,
    lvs, slack, clocks, electrical, goals, record

Every 'failed' check there failed only on its pending row from run 012,
under which nothing failed any more. What stayed open::

    slack   setup/func/slow -1.0236 ns, 343 of 14669 endpoints, TNS -73.45 ns
            wide_table_high.read_data[8]$_DFF_P_/Q to wide_table_low.macro/A_REN
            hold/func/fast and hold/shift/fast -0.0491 ns, 8 endpoints
            acs_unit.held.held_decisions[11]$_DFF_PN0_/Q to survivor_memory.macro/A_DIN[15]
    electrical  slew: 53 pins over at the slow corner (worst 4.049 ns, 2.507 allowed)
                capacitance: 6 pins over (worst 352 fF, 300 allowed)
                fanout: 4 clock-gate subtree buffers drive 16 (8 allowed)
    clocks  slew 170.76 ps (150 allowed) at 3 of 7094 clock pins, typical corner
    routing 4 shorts: VSS to sram_req_wdata[14], [15], sram_rsp_data[20], [21] on Metal2
    lvs     1 short: VSS with sram_rsp_data[20] and [21]
    crossings  568 crossings with no [[crossing]] entry
    drc     326 of M1.b (Metal1 space 0.18 um), at x = 416.6, 1609.9 and 2026.6 um
    goals   die_area_um2 4.4567e+06 against the L's 3.342e+06 to 3.343e+06
    ir      passes: 0.08% on VDD, 0.09% on VSS (0.95 and 1.07 mV) at 65.1 mW

The routing and LVS shorts are those of the port pins under the outermost
rail's stacks, which final.tcl now takes out. The crossings now stand in
signoff/downham_dsp.crossings.toml, and signoff crossings passes with them
(6 of 7 items; the seventh was the stale pending row). The outline goal
now holds the bounding box, the figure that die_area_um2 measures, and
--only placement,bench,goals passes. The M1.b errors lie where the Metal1
rails end at the SRAMs' side edges, 0.06 um from the macros' own Metal1.

The second run, with --record, ran on the GDS with the two stacks taken
out and the crossings listed, and wrote its 18 figures to
runs/signoff.csv. Its open items were slack, electrical, clocks and drc,
with the figures above (drc: the same 326 M1.b on the final GDS), and the
outline goal, read before the goal was corrected. Routing, LVS and
crossings passed; every other 'failed' check failed only on a stale
pending row. The gate-level bench (gatesim), equivalence with the
synthesized netlist, the RTL comparison, the IR drop and power pass in
both runs.

Own checks on the final database: the scan chains flush and take a
pattern through all eight chains; check_clocks reads the core clock's
spread at 0.999 ns slow and 0.440 ns fast, over its 0.50 ns target.

Respin rehearsal on the routed database
---------------------------------------

eco/respin.tcl ran on this routed database (make eco-respin, with
ECO_INPUT_DB naming it). Its first start stopped in detailed routing on
DRT-0509 (layer options that the router no longer takes), which the
script now sets through set_routing_layers; the second start went
through::

    net    4 compare-select tie_in nets, from spare inverters of spare_island_05
    spare  spare_island_16: the sticky saturation flag from its flop and gates
    timing after: slow setup wns -0.011 ns, ACS recursion 1.470 ns (unchanged)
    timing into the flag: 3.046 ns
    timing hold into the flag, fast: 0.245 ns
    route  router violations: 0
    route  antenna nets: 0

The A1 views were written from it (make eco-final), and signoff of the A1
configuration with --only equiv,frozen,goals gave::

    PASS  frozen  9 of 9 items (cells_added 0, cells_moved 0, nets_rerouted 19)
    PASS  equiv   6 of 6 items (the A1 layout against the A1 synthesis)
    goals   the cells_added, cells_removed and cells_moved goals pass; the
            three bench figures were not measured in this subset (no bench)

The slack figures of the script are its own estimate, not sign-off's. The
rest of the A1 sign-off (bench, timing, decks) was not run.
