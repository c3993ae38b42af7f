.. ------------------------------------------------------------------
.. 008_scan_chains_in_the_flow.rst     scan stitching hooked into placement
.. ------------------------------------------------------------------

Run 008: scan chains stitched in the flow
=========================================

flow/scan.tcl, which had been tried only on copies of placed databases, is
now sourced by flow/place.tcl right after global placement and the sharing
of tie cells. The second repair_design pass, which already ran with the case
analysis on scan_en and test_mode released, then builds the tree of the
scan enable net, which now reaches every one of the 7,024 scan flops. The
run was `make ci-flow` in build/scanhook on the files of commit 703472e, before
the check_floorplan change of that commit, on seven threads::

    scan: 91 first stages, 23 kept ahead of their next stage
    scan: core_clk ordered in strips of 12 rows, 155490 um
    scan: host_clk ordered in strips of 6 rows, 8356 um
    repair: 0 slew, 0 capacitance, 0 fanout violations left
    timing placed func slow wns 0.021 tns 0.000
    timing placed shift slow wns 3.019 tns 0.000
    SCAN SHIFT PASS

The seven core_clk chains hold 949 or 950 flops and the host_clk chain 376.
The scan shift simulation of the placed netlist passed a flush and a pattern
through all eight chains. check_floorplan looked for the scan inputs on the
port nets, which the port buffers now separate from the first flop, so it
follows up to two buffers. On this database it reports "PASS chains 8 of 8
scan inputs reach a chain". signoff --early passed lock, exceptions,
constrained and sdc, now over 39,611 timed endpoints (25,547 before, when the
scan inputs drove nothing).

The figures against run 005 are given in the following table.

=======================  ==============  ==============
Figure                   Run 005         Run 008
=======================  ==============  ==============
Scan chains              not stitched    8, stitched
func WNS, slow corner    +0.025 ns       +0.021 ns
shift WNS, slow corner   +3.018 ns       +3.019 ns
Placed cells             73,501          74,906
Cell area                1,023,389 um2   1,033,852 um2
Utilization of the L     52.2%           52.5%
=======================  ==============  ==============

Not run on this database: hold, the clock tree, routing, and the crossings
check of a full run, which is the one that judges the chain ends against the
synchronizers.
