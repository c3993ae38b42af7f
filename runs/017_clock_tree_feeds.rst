.. ------------------------------------------------------------------
.. 017_clock_tree_feeds.rst     where the core clock's spread comes from
.. ------------------------------------------------------------------

Run 017: clock tree feeds at the open ends of the edge macros
=============================================================

A study of the core clock's spread on run 014's databases, then three
clock-tree stages (flow/cts.tcl alone, without post_cts.tcl) on run
014's placed database with the fitted layer RC of run 015, two or three
threads each, beside run 016. Arrivals are late arrivals at the slow
corner with the 5% derate, from ``make clock-groups``
(scripts/clock_groups.tcl), on the final database with its SPEF or, for
the clock-tree stages, with the placement estimate.

Where the spread comes from (run 014, final database, extracted)
-----------------------------------------------------------------

scripts/check_clocks.tcl read a spread of 1.390 ns (2.509 to 3.899 ns)
and insertion to 3.899 ns. By branch:

======================================  =========  ======  ======  ======  =======
Registers                               Count      Early   Mean    Late    Buffers
======================================  =========  ======  ======  ======  =======
Free tree                               3,298      2.717   2.907   3.407   20-23
Spare flops (free tree)                 136        2.833   2.972   3.899   21-25
acs_unit unit clock gate                368        2.509   2.677   2.880   13-14
operand_stage dispatch clock gate       343        2.564   2.731   2.880   15-16
All 6,728 (1% to 99%)                   6,728      2.630           3.274
======================================  =========  ======  ======  ======  =======

Between the 1st and 99th percentile the registers span 0.64 ns; the
rest comes from a few leaves. The latest (spare_island_00, 34 and 63 at
3.51 to 3.90 ns) sit in the channel between the two wide tables, and
the host-interface and program-bank registers at 3.40 ns sit between
program bank 0 and wide_table_low. Their tree nets cross a macro and
were cut at its open end (flow/crossings.tcl), but kept their driver at
the closed end: the leaf of spare_island_00, 212 um above its tree
buffer at (102, 1410), is reached by 725 um of wire east to the open
end, 204 um up and 740 um back west (clkbuf_mouth_2 and 3), 0.85 ns
after that buffer.

Attempts at the clock-tree stage (placement estimate)
-----------------------------------------------------

================================================  ========  ========  ========  ===========
Tree                                              Early     Late      Spread    1% to 99%
================================================  ========  ========  ========  ===========
cts.tcl as in run 016 (fitted RC)                 2.718     4.178     1.460     2.820-3.479
the same with -balance_levels                     2.718     4.178     1.460     2.820-3.479
far buffers at open ends fed anew (this commit)   2.718     3.260     0.542     2.818-3.165
================================================  ========  ========  ========  ===========

``-balance_levels`` gave the same tree: it balances the levels of the
builder's own clusters, and these leaves are made late after it, by the
cuts.

The change: after the cuts, each far buffer at an open end whose
registers run more than half a buffer (0.06 ns) after the free
registers' mean is fed from the register-tree net within 300 um whose
arrival brings them closest to that mean. Six were moved (2 to 52
registers each); for example clkbuf_mouth_3 (the two spare flops of
spare_island_00 at 4.176 ns) now hangs on clknet_4_5_0_core_clk_regs
at 2.527 ns in place of 3.670 ns, and those flops arrive at about 3.0
ns. Insertion falls from 4.18 to 3.26 ns. The earliest registers are
now those behind the dispatch gate (2.718 ns, one balance buffer), and
the latest are spare flops in the die's south-east corner (3.26 ns).

Tree estimate against extraction, by branch (run 014)
-----------------------------------------------------

Run 014's own clock-tree database, read with the fitted RC and the
placement estimate, against its final database with the slow SPEF (each
group's mean less the free tree's mean):

======================================  ===========  ===========
Registers behind                        Tree (ns)    Final (ns)
======================================  ===========  ===========
acs_unit unit clock gate                -0.029       -0.230
acs_unit metric clock gate              +0.019       -0.174
acs_unit table entries (16 gates)       -0.06-+0.07  -0.20--0.07
alu_lane_1 lane clock gate              -0.028       -0.211
operand_stage dispatch clock gate       -0.114       -0.176
mac_lane_0 and 1 lane clock gates       +0.03        +0.08
operand_stage mac0 and mac1             +0.05        +0.12
======================================  ===========  ===========

The branches that come out early after routing are those fed through
long trunk nets (acs_unit's through max_length40083, about 950 um from
(1147, 786) to (1999, 378)). The placement estimate gives every clock
wire the platform's 2.07 ohm/um, while run 014's extraction gives its
clock nets over 400 um 1.03 ohm/um and those between 200 and 400 um
1.51 (sum of resistors over routed length), so the estimate makes
those branches slow and the balancing leaves them early. This is
not yet changed.

Not done
--------

Run 016 was built before this change. The estimate at the tree and
the extraction after routing differ by branch: at the tree (fitted RC,
run 014's placement) acs_unit's gate group averages 3.038 ns against
the free tree's 3.019, while run 014's final extraction put it 0.23 ns
earlier than the free tree. Whether the fitted RC closes that gap is
read from run 016. No run has yet taken this tree through routing.
