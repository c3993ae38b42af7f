.. ------------------------------------------------------------------
.. 007_tree_and_global_route_on_timing_driven_placement.rst     tree and route trial
.. ------------------------------------------------------------------

Run 007: clock tree and global route on the timing-driven placement
===================================================================

The stages of flow/backend.mk ran on a copy of the run 004 placement
(timing-driven, 68 spare islands, func WNS +0.052 ns at placement) in
build/grtrial, with `make -o build/grtrial/placed.odb cts route` on six
threads. The RTL was that of commit 9c1a689 but for the island size, which
run 004 took before the islands were cut to 25 cells. The aim was to see
whether the timing-driven placement routes, since run 006 did not.

The tree and its repair took 13 minutes::

    clock repaired   slow core_clk insertion 2.21 to 3.09 ns  skew 0.88 ns
    clock repaired   slow host_clk insertion 0.92 to 1.12 ns  skew 0.20 ns
    timing tree       slow setup wns  -0.240 tns  -1.903  hold wns  -0.936
    timing tree       fast setup wns   2.722 tns   0.000  hold wns  -0.387
    hold tree       slow SRAM inputs  578  worst  -0.940 ns  violated  200
    hold tree       fast SRAM inputs  578  worst  -0.390 ns  violated  185
    hold cells total 225, of which 54 delay 34 SRAM input pins
    timing repaired   slow setup wns   0.003 tns   0.000  hold wns   0.030
    timing repaired   fast setup wns   2.452 tns   0.000  hold wns   0.031

Setup and hold therefore both close after the tree at both corners with
placement parasitics, and the SRAM input pins (design-review DR-11) need
only 54 delay cells on 34 pins, against the plan's allowance of about 900.

Global routing took 12 min 42 s and converged to a small overflow::

    Layer         Resource        Demand        Usage (%)    Total Overflow
    Metal2          222200        130571           58.76%     434
    Metal3          406483        255979           62.97%      84
    Metal4          535425        159949           29.87%     362
    Metal5          691874        224690           32.48%      27
    Total          1855982        771189           41.55%     907
    Total wirelength: 7085318 um
    timing global   slow setup wns  -5.883 tns  -93.818  hold wns  -0.670
    timing global   fast setup wns   2.340 tns    0.000  hold wns  -0.621

The figures against run 006 are given in the following table.

========================  ==================  ==================
Figure                    Run 006             Run 007
========================  ==================  ==================
Placement                 not timing-driven   timing-driven
Routing usage             83.0%               41.6%
Total overflow            217,402             907
Wirelength                13.4 m              7.1 m
Setup after tree, slow    -1.347 ns           +0.003 ns
Hold after tree           +0.030 ns           +0.030 ns
Core clock skew, slow     1.01 ns             0.88 ns
========================  ==================  ==================

The timing-driven placement halved the wirelength, and the block now has
routing room to spare on Metal4 and Metal5. route.tcl stops before detailed
routing while any overflow is left, so detailed routing, antenna repair and
the GDS were not run. The slow setup of -5.88 ns at global route, against
+0.003 ns after the tree, has not been read yet: it touches few endpoints
(TNS -93.8 ns) and is most likely a few detoured nets in the overflowing
tiles. The clock skew of 0.88 ns also needs work before sign-off.
