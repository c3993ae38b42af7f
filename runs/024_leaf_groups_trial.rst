.. ------------------------------------------------------------------
.. 024_leaf_groups_trial.rst     leaf buffers by register group, routed trial
.. ------------------------------------------------------------------

Run 024: leaf buffers by register group, from the tree to the GDS
=================================================================

A trial of commit 256701f from the tree stage on, on run 023's placed
database: a clone of 256701f whose build folder was a copy of run 023's,
so that make kept synthesis, floorplan, grid and placement and redid
every stage from the tree to the final database. Six threads, from 20:58
to 22:40 UTC on 2026-12-21, beside other work on the machine. It decided
that the closing run of release 1.2 (run 025) would carry the change.
Nothing here is a sign-off; the clock figures at the end come from
``signoff run --only clocks`` and ``make check-clocks`` on the trial's
final database.

Cause
-----

Run 023 read 147.9 ps of clock slew at the typical corner, 2 ps under
the limit, at operand_stage.e2_alu0_operand_a[10]. A reading of its
final database with the typical SPEF gave the drivers of the worst pins:

=========  =================================  ================  =====  ==========
Slew (ps)  Register clock pin                 Driver            Loads  Net span
=========  =================================  ================  =====  ==========
147.9      e2_alu0_operand_a[10]              leaf delay buf_4  5      549 um
128.5      a_alu0[0]                          leaf delay buf_4  2      400 um
101.8      wide_decode.d3_instruction[10]     tree buf_16       4      343 um
70.5       host_interface word_data[18]       leaf delay buf_4  3      274 um
=========  =================================  ================  =====  ==========

The leaf balancing of run 022 gives the early registers of one tree net
a single buffer, wherever they lie. The tree builder hangs registers on
upper tree nets, whose loads can lie hundreds of um apart, so the new
buffer drove 549 um of wire. The buffer's size was not the cause: the
leaf buffers with compact loads (acs_unit, eight registers within 90 um)
read 55 to 62 ps.

Change
------

flow/cts.tcl now groups each tree net's registers by position before
the leaf balancing, each group within 60 um of its first register, and
gives each early group its own sg13g2_buf_4 at the group's centre. The
early test is made per group.

Result
------

The first two rows are the placement estimate at the slow corner on the
tree stage's database; the rest are read after routing.

======================================  ====================  ====================
Figure                                  Run 023 (ad5498c)     Run 024 (256701f)
======================================  ====================  ====================
Worst register clock slew, tree         228.4 ps              134.1 ps (the builder's
estimate, slow                                                own wide_decode leaf)
Register spread, tree estimate          0.394 ns (run 022,    0.382 ns
(without SRAM pins)                     the same code)
Leaf buffers                            180                   266 (212, 45, 6, 3)
Global route, slow setup after repair   -0.114 ns             -0.096 ns
Extracted slow setup before the ECO     -0.247 ns             -0.027 ns
Final stage: slow setup / fast hold     +0.109 / +0.029 ns    +0.095 / +0.032 ns
Clock slew, typical (signoff clocks)    147.9 ps              107.8 ps at
                                                              wide_decode
                                                              d3_instruction[10]
core_clk spread, slow / fast            0.352 / 0.205 ns      0.360 / 0.201 ns
(make check-clocks)
core_clk port skew, typical             0.098 ns              0.103 ns
======================================  ====================  ====================

The worst pin is now behind a buffer that the tree builder placed for
the wide decode's clock gate, whose four registers span 343 um; no leaf
delay buffer is among the worst. Not run here: the rest of sign-off,
the A1 respin and the own checks other than check-clocks; run 025 is a
clean clone with all of them.
