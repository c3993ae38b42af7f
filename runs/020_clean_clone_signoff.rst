.. ------------------------------------------------------------------
.. 020_clean_clone_signoff.rst     make signoff from a clean clone of 29146b7
.. ------------------------------------------------------------------

Run 020: make signoff from a clean clone of 29146b7
===================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a fresh clone of commit
29146b7, with build/ linked to an empty folder, from 07:21 UTC on
2026-12-21. Against run 016 it has the spare tie-highs on nets of their
own (bc0ae04), the respin's repeaters on the saturation flag's long
inputs (6858575), the clock wire estimate fitted to the extraction and
the buffers for registers far from their tree net (ed0b45d, ac86dc9),
and the ECO's setup margin of 0.15 ns (29146b7). The trials behind them
are run 019.

The machine that held this run's build folder was replaced while its
sign-off runs were going on. The figures below are those read from the
make log while the run went on; the two sign-off reports (report.json),
DRC, LVS, IR drop, the A1 respin's results and the XOR were not read,
and nothing of the build folder is left. The layout picture on the
README is still run 016's. Run 021 repeats this run from a clean clone
of a later commit.

Stages
------

===================  ==========================================================  =================
Stage                Result                                                      Ended (UTC)
===================  ==========================================================  =================
Synthesis            60,569 cells without ABC buffers                            07:23
Placement            WNS +0.044 ns (placement estimate)                          07:39
Clock tree           6 tree nets cut at open ends; 24 far buffers for 39         07:51
                     registers, 20 of them fed from a higher net; 4 fanout
                     splits; 15 balance buffers, 3 gates moved up; 219 hold
                     cells (47 on 32 SRAM input pins); setup +0.004, fast
                     hold +0.030 ns
Global route         0 overflow; -0.682 ns before repair, -0.115 ns after;       07:56
                     261 diodes
Detailed route       0 violations after 46 iterations                            08:44
Route repair         antenna nets 44, 5, 0; 351 diodes                           09:12
Timing ECO           pass 1: extracted setup +0.024, fast hold -0.029 ns; 38     09:34
                     hold cells, 75 nets routed again, 0 antennas; pass 2:
                     nothing left to repair
Final                flow extraction: slow setup +0.024 ns, fast hold +0.016     09:40
                     ns (GDS written)
===================  ==========================================================  =================

A0 sign-off, as far as it was read
----------------------------------

The lines read from the log: setup and hold met in every mode and
corner, and clock slew met at the register clock pins; the checks
slack and clocks then failed only because signoff/pending still held
rows for them with nothing failing under them ("remove the row"). The
rows are now removed. Electrical (19 of 19 limits), antenna, equiv,
corners, constrained, exceptions, crossings, grid, placement,
structure, bench, coverage and gatesim passed.

Parasitics failed: the net spare_island_40.tied_low had partial
parasitics at all three RC corners. Its router left the pins xor2_0/B
and xor2_1/A on a piece of wire not joined to the rest; the flow's own
SPEF files show the same from the routed database on. Run 016 had no
such net.

Cause and change: flow/timing_eco.tcl did not look for open nets. Commit
8066d1d makes it read ``report_parasitic_annotation
-report_unannotated`` after each extraction (it stops on a line it
cannot parse or a count that does not add up), note the open nets, and
route them again with the nets it touched. Trial on run 020's routed
database, in a build folder of its own: the stage found the one open
net, routed 76 nets again with 0 router violations and 0 antennas, and
the second pass's extraction and the final SPEF had no open net; final
timing was unchanged (+0.024 ns setup, +0.016 ns fast hold). A sign-off
of the trial (``--only parasitics,slack,clocks,electrical,antenna,routing``
in its own folder) had passed antenna when the machine was replaced;
its other lines were not read.

Operand buses (``make operand-paths``, flow extraction, slow):

================  =========  ======  =========
Bus               Slack ns   Stages  Wire um
================  =========  ======  =========
X to lane 0       +1.793     9       1,474
X to lane 1       +2.026
X to RF           +1.659
Y to lane 0       +1.285     14      2,182
Y to lane 1       +1.906
Y to RF           +1.570
RF to lane 0      +1.061
RF to lane 1      +1.167
RI to lane 0      +0.234     15      4,235
RI to lane 1      +0.037     23      4,183
================  =========  ======  =========

Stages and wire of the rows left empty were not noted before the
report was lost.

Own checks
----------

scripts/check_clocks.tcl on the final database: core_clk spreads 0.582
ns at the slow corner, from acs_unit.held.held_metrics[110] at 2.302 ns
to spare_island_17.flop_0 at 2.884 ns, against the own 0.50 ns (run 016:
0.643 ns); 0.235 ns at the fast corner. FAIL. The results of the other
own checks were not read.
