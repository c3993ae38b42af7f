.. ------------------------------------------------------------------
.. 042_closing_run.rst     runs 042 and 043 on the RTL of 4ef4065
.. ------------------------------------------------------------------

Runs 042 and 043: weak-driver buffers, and the closing run
==========================================================

Both runs took the stages up to the clock tree from run 039's folder
(runs/039_weak_drivers.rst), copied into a fresh clone. Synthesis,
floorplan, power grid, placement and tree have the same inputs at
commit 4ef4065 and at every later commit of this record, and the stages
are redone on a change of their inputs' content, so the copies are what
a clean ``make signoff NUM_CORES=12`` of these commits builds. Each run
was started as ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6``.

Run 042
-------

Run 042 began at global route with commit 79da35a (16:57 UTC on
2026-12-23), whose weak-driver step buffers every output within 0.3 ns
of failing setup with over 0.8 ns of slew and no port.

===========================================  ====================  ====================
Stage (slow corner, func, 7.692 ns)          Run 039 (ns)          Run 042 (ns)
===========================================  ====================  ====================
Global route, before repair                  -1.654 / -146.4       -1.654 / -146.4
Weak-driver buffers                          none                  294
Global route, after repair                   -0.426 / -3.610       -0.217 / -1.534
Overflow                                     0                     0
Router violations, first pass                not reached           2
Antenna nets, first pass                     not reached           47
After the route repair stage                 not reached           0 violations, 0
                                                                   antenna nets, 332
                                                                   diodes
Extracted, before the ECO                    not reached           -0.117 / -0.716
===========================================  ====================  ====================

The worst path after global-route repair was the ACS recursion
(acs_unit.lower_metrics[20], -0.217 ns), then address_unit_0's step
registers.

The first timing ECO pass placed 63 weak-driver buffers and stopped on
GRT-0703 (No segment was found in the routing that connects to the pin
position) as it removed a chain of buffers after repair_timing: the
removal merges two nets under the incremental global route, and in the
ECO session those nets have no global route. Commit d4f5a46 let
repair_timing size and swap pins only; the pass stopped on GRT-0703
again, with no buffer inserted by repair but one rebuffer cell in a
chain of three, which a weak-driver buffer probably closed. Commit
69f89b9 keeps the chains and only counts them. With it the first pass
read +0.085 ns in its session (63 buffers, 14 cells resized or moved,
177 nets routed again, 0 router violations), the second pass's
extraction +0.014 ns slow and +0.001 ns of hold at the fast corner, and
no session found a miss. The final stage, with fill, read hold
-0.002 ns at the fast corner (TNS -0.002 ns):

::

    mac_lane_1.e5_result[17]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    0.90    0.90    0.00 (VIOLATED)
    mac_lane_1.e5_result[22]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    0.90    0.90    0.00 (VIOLATED)

a scan path from spare_island_56.flop_1. Commit 609a4d6 counts hold
under 0.01 ns as missed in the ECO. The sign-off runs of run 042 were
left to go on at low priority beside run 043, for their other checks;
they do not sign off anything.

Run 043
-------

Run 043 took run 042's folder up to the routed database, in a clone of
commit 609a4d6 (18:59 UTC), so that the ECO ran again from routed.odb.

====  ===========  ================================  ================================
Pass  Session      Extracted (setup / hold, ns)      Result
====  ===========  ================================  ================================
1     slow+fast    slow -0.117 / +0.106,             63 weak-driver buffers, 7 hold
      func         fast +2.082 / +0.000              buffers, 14 cells resized or
                                                     moved, 191 nets routed again, 0
                                                     router violations; session:
                                                     +0.085 / +0.031
2     slow+fast    slow +0.013 / +0.156,             nothing missed
      func         fast +2.082 / +0.031
2     slow func    +0.013 / +0.156                   nothing missed
2     fast func    +2.107 / +0.026                   nothing missed
2     fast shift   +5.812 / +0.026                   nothing missed
====  ===========  ================================  ================================

The final stage, one corner a session: setup +0.013 ns slow, hold
+0.003 ns fast and +0.156 ns slow. That stage times the views with bare
ports (no driving cell). With the func constraints whole, a hand script
on the final database and the stage's fast SPEF read hold +0.023 ns at
the fast corner (program_control.d1_pc[4]/SCD), as the ECO's fast
session had read +0.026 ns. On run 042's final database the same script
read -0.0018 ns, on the scan path above, so that miss was not a matter
of the ports.

Sign-off
--------

``make signoff`` then ran A0's two configurations one after the other
beside the A1 respin and A1's two, each ``signoff run ... -j 6
--record``, with the own checks beside them. Run 042's sign-off runs
had been stopped by then.

==================  ====================  ===========  ===========  ===========
Configuration       Verdict               Setup (ns)   Hold (ns)    Power (mW)
==================  ====================  ===========  ===========  ===========
downham_dsp_130     SIGNOFF PASS          +0.013341    +0.022951    83.02
downham_dsp         SIGNOFF PASS          +0.868341    +0.022951    75.99
downham_dsp_a1_130  SIGNOFF PASS          +0.011801    +0.022949    82.70
downham_dsp_a1      SIGNOFF PASS          +0.866801    +0.022949    75.72
==================  ====================  ===========  ===========  ===========

downham_dsp_130: 29 checks passed (lock, frozen, rebuilt, levels and
record not applicable; the clone has no locked copy beside it, and
``signoff lock`` passes in the project); 60,197 logic cells, 7,507
registers, 80,633 placed; 42,228 timed endpoints; typical setup +1.434,
fast +2.033 ns; hold +0.0678 ns typical and +0.1558 ns slow; clock
power 36.16 mW, clock slew 77.9 ps, port skew 0.177 ns; IR drop 1.27 mV
(0.106%); DRC 0, LVS clean, 0 router violations.

The A1 respin used 16 spares and touched 35 nets (204,163 cells before
and after). The saturation flags reach their first spare inverters in
9.1 um (lane 0) and 22.1 um (lane 1), and then run 908.5 um in six
stages and 222.7 um in two to the spare flop spare_island_16.flop_0,
76.2 um from the status logic. Its goals read cells added, removed,
moved and resized 0, and its frozen check passed.

Own checks: each passed, and each bad input failed, except check-clocks
on the core clock spread, 0.570 ns at slow (spare_island_05.flop_0 at
1.756 ns to wide_decode.wide_skid[111] at 2.325 ns) against the own
0.50 ns; 0.319 ns at the fast corner. check-floorplan read the L at
55.0% (40 to 55% allowed), spares 2.28%, farthest cell 142.2 um.
``make speed-gap``: 0 of 21,115 endpoints failing at 7.692 ns, WNS
+0.0133 ns. ``make cycle-exact``: CYCLE EXACT PASS.

The A0 to A1 XOR (``make xor``) is empty on all 11 layers through Cont
that the layouts hold, and the views of both revisions were built, 13
files each (typical view setup +1.477 ns for A0 and +1.475 ns for A1,
hold +0.068 ns). ``make signoff`` ended with status 2, on check-clocks
alone.

runs/043_layout.png is the routed A0 layout of run 043, drawn from its
GDS by flow/gds_image.py.

Not run: the release bars (``make signoff-release``).
