.. ------------------------------------------------------------------
.. 018_second_eco_pass.rst     a second timing-ECO pass, respin antennas
.. ------------------------------------------------------------------

Run 018: a second timing-ECO pass and the respin's antennas, on run 016
=========================================================================

Trials on run 016's databases in a build folder of their own, three or
four threads, beside run 016's sign-off runs.

Second timing-ECO pass
----------------------

flow/timing_eco.tcl with ECO_PASS=2 on run 016's routed_eco.odb (the
first pass's output). Its extraction session read the layout as the
final stage had: setup -0.230 ns (1 endpoint), fast hold -0.058 ns (TNS
-0.094; the final stage, one corner a session, read -0.034 ns).

The first trial, with the script of commit c63ada3, stopped at -0.149 ns
in its repair session. Its repair_design found 5 fanout violations where
the own counts, which leave out the antenna diodes as sign-off does,
found none, put 7 buffers on those 5 nets, and took setup to -0.660 ns
at 44 endpoints before repair_timing. It was stopped while routing.

With repair_design held to the own counts' misses, the second trial's
repair session read:

==============================  ==========================================
Repair session, pass 2          Result
==============================  ==========================================
Setup, slow                     +0.027 ns (from -0.230)
Hold, fast                      +0.030 ns (from -0.058)
Cells                           5 added, 2 resized or moved, 78,956 locked
Nets routed again               20, 0 router violations, 1 antenna net
                                after the first routing
==============================  ==========================================

Its router left no violation; one antenna net after the first routing
was mended by a diode in the next round (0 after round 2). The final
stage of flow/final.tcl on its database, and then ``signoff run
signoff/downham_dsp.toml -D build=<trial> --only slack,electrical,clocks
--out <trial>/signoff`` (the trial's own folder) read:

==========================  ==============  ==============  ===============
Figure                      After pass 1    After pass 2    Sign-off, pass 2
                            (run 016)       (flow)
==========================  ==============  ==============  ===============
Setup, func slow            -0.230 ns       -0.082 ns       -0.081669 ns,
                                                            1 of 14,671
Hold, func fast             -0.034 ns       +0.034 ns       met (+0.040 at
                                                            every corner)
Electrical                  met             -               19 of 19 pass
Clock slew                  220.2 ps        -               220.17 ps, the
                                                            same 8 pins
==========================  ==============  ==============  ===============

The remaining setup path is the same endpoint from operand_stage.b_alu1[5]:
it still runs through sg13g2_nand3_1 _179062_ on 97 fF (1.33 ns slew)
and through fanout41507, a sg13g2_buf_4 that pass 1 put on 16 loads and
328 fF. Sign-off's verdict for the trial is PARTIAL, since only three
groups were run; it is not a sign-off of A0.

A third pass (ECO_PASS=3) on pass 2's database read -0.082 ns setup and
+0.010 ns fast hold on its extraction. Its repair session claimed +0.032
ns with no cell added or resized, by swapping pins, and routed 2 nets
again with no violation or antenna. The final stage's extraction then
read -0.085 ns (1 endpoint) and fast hold +0.034 ns: no gain. Its
sign-off run was stopped unfinished. What is left at that endpoint is
not mended by sizing, buffering or pin swaps on the routed database: the
path crosses 3.6 mm through single-drive cells (sg13g2_nand3_1 has no
stronger size in the kit's library), and the cause lies in its placement
and in the buffering that pass 1 chose from its estimate. The make
target keeps two passes.

Respin antennas
---------------

In run 016 the respin left one antenna net (mac1_saturated, 323.59
against 200 on Metal4 at sign-off), which its script reported and did
not stop on. eco/respin.tcl was changed to repair antennas with jumpers
on the global routes of the touched nets (repair_antennas -jumper_only,
no diode and no cell; a diode count before and after stops it on any
new diode) and to stop on any router or antenna violation left.

The first trial on run 016's A0 final database stopped in the detailed
router: "Pin spare_island_16.mux2_1/A1 does not have access point"
(DRT-1231), a spare's input on a touched net. The script now takes that
net's wires off and runs the router again, four times at most. In the
second trial the router's first iteration left 1,209 violations (run
016's respin without jumpers: 112, then 0 by its fourth iteration), it
stopped again on the same pin, and after the wires of
spare_island_16.tied_low were taken off, its next first iteration left
2,038. The trial was stopped there, after 30 minutes. The jumpers were
placed with the detailed routes as their source (GRT-0121: "should
perform only one iteration when the routing source is detailed
routing"), so they changed wires the respin had not touched. The change
to eco/respin.tcl is not committed; the antenna stays open.
