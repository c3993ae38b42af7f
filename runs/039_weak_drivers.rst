.. ------------------------------------------------------------------
.. 039_weak_drivers.rst     runs 039 to 041, stopped in routing
.. ------------------------------------------------------------------

Runs 039 to 041: the RTL of 4ef4065, and weak drivers of long nets
==================================================================

Run 039 was ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` in a fresh
clone of commit 4ef4065 with an empty build folder, started at 15:55
UTC on 2026-12-23. Commit 4ef4065 sets LOOP_OVERFLOW as the LOOP leaves
E2 and discards START and HALT of an unknown space. The netlist changed
with it (60,364 cells without ABC buffers, release 2.0's RTL 59,998),
and so did the placement. The flow ran in the same steps as run 038, so
the two differ only through the netlist.

Flow lines, slow corner, func mode, 7.692 ns:

===========================================  ====================  ====================
Stage                                        Run 038 (ns)          Run 039 (ns)
===========================================  ====================  ====================
Placement, after repair                      -0.813 / -17.269      -1.526 / -34.906
Tree, after repair                           -0.386 / -0.392       -1.677 / -43.065
Global route, before repair                  -2.073 / -449.1       -1.654 / -146.4
Global route, after repair                   -0.024 / -0.024       -0.426 / -3.610
Overflow                                     0                     0
===========================================  ====================  ====================

After the tree every failing endpoint was a bit of address_unit_1's
store data (32 of 39), and repair_timing stayed at -1.705 ns for over 500
moves (RSZ-0062). The worst path starts at the wide table's capture
register and runs through an sg13g2_o21ai_1 that drives one load 720 um
away on its own:

::

     1    0.17    2.47    1.88    4.64 ^ _214070_/Y (sg13g2_o21ai_1)
     1    0.18    0.22    0.80    5.44 ^ place32029/X (sg13g2_buf_8)

The slew, 2.47 ns, is under the library's limit of 2.51 ns, so
repair_design leaves the net alone. repair_timing buffers a net only
when it has two loads or more (BufferMove returns at a fanout of one),
and the kit has no larger o21ai, so no move mends this stage. A scan of
the tree database found eight such drivers on failing paths, each with
one load and over 0.8 ns of slew (o21ai_1, a221oi_1, nor3_2, nand4_1).
After global-route repair the store data was mended, but the ACS
recursion failed (-0.426 ns, acs_unit.upper_metrics[7]) behind an
sg13g2_a221oi_1 of the same kind (1.41 ns into one load at 1.64 ns of
slew). Run 038's layout had met that class with +1.023 ns.

Commit 64537c7 adds flow/weak_drivers.tcl, which puts an sg13g2_buf_8
beside each output on the worst path of a failing endpoint that has
over 0.8 ns of slew and one load, at global route after repair_design
and in the first timing ECO pass. On run 039's tree database it placed
8 buffers and took setup from -1.677 to -0.463 ns before repair
(placement estimate); repair_timing then reached -0.216 ns. Run 039 was
stopped in detailed routing.

Run 040 took commit 64537c7 in a clone with a copy of run 039's folder,
so that it started at global route (16:40 UTC). The stage placed 62
buffers and read -0.738 / -11.544 ns after repair, worse than run 039:
the ACS path's a221oi_1 was not among them (1.56 ns, 1.80 ns of slew).
The list held only the worst path to each failing endpoint, which is the
likely reason; the paths at that moment were not traced. Run 040 was stopped in detailed routing.
Commit fd28dea takes every output pin within 0.3 ns of failing
by its own slack instead (83 buffers on run 039's tree database, setup
-1.677 to -0.463 ns before repair).

Run 041 took commit fd28dea the same way (16:47 UTC). Global route
placed 145 buffers and read -0.798 / -9.212 ns after repair. The worst
path now ran through another sg13g2_a221oi_1 of the ACS recursion, with
two loads (1.49 ns at 1.77 ns of slew), which repair_timing had not
buffered although it had two loads:

::

     2    0.089    1.767    1.490    5.254 ^ _124107_/Y (sg13g2_a221oi_1)
     1    0.013    0.356    0.457    5.711 v _124109_/Y (sg13g2_nor2_1)

Commit 79da35a buffers such outputs whatever their number of loads. On
run 039's tree database, both corners loaded, it placed 143 buffers (40
of them behind register outputs) and took setup from -1.677 / -43.06 to
-0.390 / -0.821 ns before any repair, with hold at +0.030 ns. Run 041
was stopped in detailed routing, and run 042 follows that commit.

Not checked: none of the three runs reached detailed routing's end, extraction or
sign-off, and the cause of the placement's longer store-data path
(the o21ai_1 720 um from its load) was not traced beyond the netlist
change.
