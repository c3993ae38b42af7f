.. ------------------------------------------------------------------
.. 006_clock_tree_and_global_route_trial.rst     first tree and route trial
.. ------------------------------------------------------------------

Run 006: first clock tree and global route trial
================================================

The back-end stages (flow/cts.tcl, flow/post_cts.tcl, flow/route.tcl,
flow/final.tcl, targets in flow/backend.mk) were tried on a copy of an early
placed database: the placement before run 002, with 16 spare islands, not
timing-driven, func WNS -6.85 ns at placement. The results show what the
stages do and where the design stands. They are not the figures of the
current placement.

The clock tree takes the SRAM clock pins off before the tree is built and
hangs each SRAM on the leaf buffer that clocks most of its capture
registers. Cluster size 8, buffer distance 100 um, latency balancing on.
After the tree the SDC is read again with clock_tree_built set, in a fresh
session, and setup and then hold are repaired at both corners. 7 min 42 s on
4 threads::

    core_clk insertion 2.15 to 3.16 ns, skew 1.01 ns (slow)
    host_clk insertion 0.82 to 0.99 ns, skew 0.17 ns (slow)
    setup slow  tree only -7.006 / -905.8 ns, after repair -1.347 / -74.0 ns
    hold  slow  tree only -1.232 ns, after repair +0.034 ns
    hold  fast  tree only -0.549 ns, after repair +0.030 ns

DR-11, the hold at the SRAM inputs after the tree, is given in the following
table (578 SRAM input pins).

=======================  ==================  ==================
Figure                   Slow corner         Fast corner
=======================  ==================  ==================
Pins failing, tree only  148, worst -1.230   174, worst -0.550
Pins failing, repaired   0, worst +0.030     0, worst +0.030
=======================  ==================  ==================

Hold repair added 280 cells (270 sg13g2_dlygate4sd3_1, 10 sg13g2_buf_4),
121 of them in front of 91 SRAM input pins, far fewer than the plan's 900.
The skew of 1.01 ns comes from the wide-table capture registers in the far
northwest corner, and the tree is built of sg13g2_buf_16 only (1,995
buffers, 90,000 um2). Both need work.

Global routing on Metal2 to Metal5 did not converge. A first attempt spent
30 minutes without a result, because the tree's non-default rules on 146
trunk nets restart the router's overflow loop once per net, so route.tcl
now routes clock nets with the default rule. The second attempt managed one
iteration a minute and was stopped at iteration 6. Trials of five
iterations gave::

    Layer         Resource        Demand        Usage (%)    Total Overflow
    Metal2          219954        215458           97.96%     46985
    Metal3          402189        409615          101.85%     80169
    Metal4          530235        403078           76.02%     40867
    Metal5          685219        497755           72.64%     49381
    Total          1837597       1525906           83.04%    217402
    Total wirelength: 13422600 um
    timing global   slow setup wns  -5.674 tns   -743.236  hold wns  -0.789
    timing global   fast setup wns   0.797 tns      0.000  hold wns  -0.870

With the lighter adjustments 0.45, 0.35 and 0.10 the total overflow fell to
130,931, and with Metal1 added to 178,344. The demand is high over the whole
block, not in a few hot spots. The wire per net, 180 um on average, reflects
units spread over the L by a placement that was not timing-driven, and the
cell count, 75,000 after the tree against the 32,000 planned. The densest
250 um tiles, around the inner corner, hold 56 to 66% cells.

What was not run: detailed routing, antenna repair after detailed routing,
routed timing and final.tcl on a routed database. The fill stage and the GDS
stream were tried on the tree database only (123,717 fill cells, GDS in
11 s with its vias). The next step is a route trial on the timing-driven
placement of run 004, with the placement density and the wirelength of the
operand buses as the first things to read.
