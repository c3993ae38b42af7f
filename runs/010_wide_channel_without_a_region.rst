.. ------------------------------------------------------------------
.. 010_wide_channel_without_a_region.rst     logic in the wide channel
.. ------------------------------------------------------------------

Run 010: the wide channel without a region
==========================================

The run took the fixes of run 009 from the same synthesis, in build/r014 on
eight threads: every net with pins within an edge macro's width on both
sides was cut at the macro's open end, tree nets too; the wide channel grew
to 90 um and the fetch channel shrank to 125 um; the macro grid's Metal5
pitch went to 30 um. The tree now balances its clock gates. The stages ran
from the floorplan to global routing::

    crossings placed: 207 signal nets cut, 414 buffers
    timing placed func slow wns -0.206 tns -1.035
    cts: 13 tree nets cut at the open end of an edge macro
    clock gate balancing: 68 buffers in front of clock gates
    clock tree       slow core_clk insertion 2.12 to 2.93 ns  skew 0.81 ns
    timing repaired   slow setup wns   0.003 tns   0.000  hold wns   0.037
    hold cells total 431, of which 41 delay 22 SRAM input pins

Global routing overflowed far more than before, with 5,181 overflow on 2,959
edges, 2,756 of them of capacity 0. A net from the mouth buffer to a pair of
wide-table address pins, which needs only a straight wire along the channel,
went up through wide_table_high to the die edge and back. The channel
itself was full, with its edges at 20 to 22 tracks and over.

Reading the placement showed why. The channel held 932 cells of other
logic (wide_decode among them) and 412 tie cells of the macro pins:

    cells in channel: sg13g2_nand2 81 sg13g2_a21oi 99 sg13g2_o21ai 93
        sg13g2_buf 257 sg13g2_sdfrbpq 170 sg13g2_tiehi 174 sg13g2_tielo 286 ...
    nets from channel to east: 362 SIGNAL 348 CLOCK 14
    region fetch_channel type EXCLUSIVE insts 512
    region sram_channel type EXCLUSIVE insts 397

The floorplan had built no region for the wide channel, because its only
registers, the capture banks, are fixed, and the region builder took only
registers that were not. It said so in one line of its log, and went on.
The region builder now takes fixed registers too, and each region also
takes the tie cells of the macro pins that face it. A region with no cells
now stops the floorplan.

On this placement, global routing with layer adjustments of 0.35, 0.25,
0.10 and 0.10 (against 0.65, 0.50, 0.15 and 0.15) cut the overflow to 1,383,
of which all but 29 were still on capacity-0 edges over the wide table.
The stage now keeps 0.50, 0.35, 0.10 and 0.10.

The following table compares the three global routes.

========================  ==========  ==========  ==========  ===============
Figure                    Run 007     Run 009     Run 010     Run 010, lower
                                                              adjustments
========================  ==========  ==========  ==========  ===============
Total overflow            907         1,563       5,181       1,383
Routing usage             41.6%       43.7%       47.6%       35.7%
Setup at global route     -5.883 ns   -4.879 ns   -5.180 ns   -3.418 ns
========================  ==========  ==========  ==========  ===============

Detailed routing was not started.
