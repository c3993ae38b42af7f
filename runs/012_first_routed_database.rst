.. ------------------------------------------------------------------
.. 012_first_routed_database.rst     first routed database and GDS
.. ------------------------------------------------------------------

Run 012: first routed database and GDS
======================================

The run took the frozen RTL (commit 68245c4) through every stage in
build/r016: synthesis, floorplan, grid and placement on eight threads, the
tree and global route on eight, detailed routing on twelve. Its flow files
are those of commit 442c231 but for the detailed route arguments, which
commit 51cf6dc corrected after the first start stopped on DRT-0509.
Two things set it apart from run 010: the wide channel holds only its own
fixed cells (capture banks, macro-pin ties and islands) under a soft
blockage, and global routing keeps Metal3 at 0.35.

Placement and tree
------------------

The channel now held 110 cells of other logic, against 680, and 214 nets
left it, against 352. Placement and the tree gave::

    crossings placed: 143 signal nets cut, 283 buffers
    timing placed func slow wns -0.290 tns -0.290
    timing placed shift slow wns 3.446 tns 0.000
    cts: 9 tree nets cut at the open end of an edge macro
    clock gate balancing: 49 buffers in front of clock gates
    hold tree       slow SRAM inputs  578  worst  -0.800 ns  violated   98
    hold tree       fast SRAM inputs  578  worst  -0.350 ns  violated  102
    hold cells total 376, of which 40 delay 24 SRAM input pins
    hold repaired   slow SRAM inputs  578  worst   0.030 ns  violated    0
    hold repaired   fast SRAM inputs  578  worst   0.030 ns  violated    0
    timing repaired   slow setup wns  -0.082 tns  -0.082  hold wns   0.032
    timing repaired   fast setup wns   2.550 tns   0.000  hold wns  -0.104

The SRAM input pins (design-review DR-11) thus need 40 delay cells on 24
pins, and close hold at both corners after the tree. The core clock spread
0.81 ns at the registers at the slow corner (scripts/check_clocks.tcl, over
its 0.50 ns target). Its latest registers are the wide-table capture banks,
whose tree nets were cut at the channel's open end and so pass two more
buffers.

Global route
------------

Global routing converged with no overflow for the first time::

    Metal2          313544        185303           59.10%     0
    Metal3          542426        319450           58.89%     0
    Metal4          581373        127004           21.85%     0
    Metal5          742254        184812           24.90%     0
    Total          2179597        816569           37.46%     0
    timing global   slow setup wns  -0.824 tns  -19.430  hold wns  -0.129
    overflow repaired: total 0
    timing repaired slow setup wns  -0.008 tns   -0.008  hold wns   0.064
    timing repaired fast setup wns   2.515 tns    0.000  hold wns  -0.003
    antenna diodes after global route: 335

Detailed route
--------------

Fill cells (133,215, no decap) went in before detailed routing, which ran
on twelve threads. Pin access took 4 minutes. The router's violations fell
quickly and then stayed near 30 in its stubborn-tile passes, each of which
took from a few seconds to 14 minutes::

    iteration 0    29,217 violations   10 min
    iteration 1    10,106
    iteration 2     9,030
    iteration 3       264
    iteration 4        58
    iteration 7        32
    iteration 63       25
    Viol/Layer      Metal2 Metal3
    Metal Spacing        3      0
    Short               21      1
    Total wire length = 6003977 um, 593,080 vias

The 64 passes ended at 09:55, two hours and twenty minutes after the route
stage started, and the first-pass database was written. check_antennas then
found 44 nets over the ratio, and the first repair round started. The
database of the first pass was taken through flow/final.tcl and streamed to
GDS in its own folder (build/r016f), with no orphan cell, and the picture
in runs/layout.png is drawn from that GDS. The sign-off run on it had only
started when this record was written, so DRC, LVS, IR drop, power and
extracted timing have no result here. The 25 violations have not been read:
they are shorts and spacing faults on Metal2, where the router could not
settle in the passes it was given.


The following table follows the slow-corner setup and the fast-corner hold
through the stages.

=======================  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS,
                         slow (ns)    slow (ns)    fast (ns)
=======================  ===========  ===========  ===========
Placement (ideal clock)  -0.290       -0.290       not timed
Tree, repaired           -0.082       -0.082       -0.104
Global route             -0.824       -19.430      -0.079
Global route, repaired   -0.008       -0.008       -0.003
=======================  ===========  ===========  ===========
