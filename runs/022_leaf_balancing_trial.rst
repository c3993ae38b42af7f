.. ------------------------------------------------------------------
.. 022_leaf_balancing_trial.rst     early tree nets delayed, tree stage on run 021
.. ------------------------------------------------------------------

Run 022: leaf balancing at the tree stage, on run 021's placement
=================================================================

A trial of the tree stage alone (flow/cts.tcl and flow/post_cts.tcl) on
run 021's placed database, in a build folder of its own, four threads,
from 14:20 to 14:45 UTC on 2026-12-21. It decided commit ad5498c. Nothing
here is a sign-off, and every figure is the placement estimate at the
slow corner (``make clock-groups`` with CHECK_ESTIMATE=1 on the tree
stage's database), compared with the same reading of run 021's own
tree-stage database.

Cause
-----

After routing (run 021), the core clock's earliest registers were those
of acs_unit's unit clock gate, from 2.302 ns, where the free registers'
mean was 2.686 ns; the gate's mean was 2.466 ns. At the tree stage the
same gate read 2.325 to 2.768 ns (mean 2.494), against the free
registers' mean of 2.669 and latest of 2.834 ns. The gate balancing of
cts.tcl adds a buffer in front of a gate only while the gate's latest
register stays ahead of the free tree's latest; 2.768 ns plus one
buffer (0.12 ns) broke that, so the gate was left as it was. A probe of
the earliest registers' nets showed why the gate spreads: the tree
builder hung single registers on upper tree nets beside the buffers of
the level below (clknet_4_13__leaf_acs_unit.unit_clock drives
held_metrics[110] and three leaf buffers, all at 2.32 ns), so those
registers sit at 11 levels where their gate's leaves have 12 or more.

Change
------

After the gate balancing, the registers of each tree net whose latest
arrival lies more than half a buffer (0.06 ns) ahead of the free
registers' mean get one sg13g2_buf_4 between the net and their clock
pins, round by round (at most four), as long as their latest stays
ahead of that mean. A first version that took only nets whose every
load was a register delayed 120 nets but none of the earliest
registers (the nets above); the committed version takes the register
pins of any tree net.

Result
------

======================================  ====================  ====================
Tree-stage estimate, slow               Run 021 (4eb435b)     Leaf balancing
======================================  ====================  ====================
Buffers added                           0                     180 (153, 20, 5, 2
                                                              over four rounds)
Earliest register                       2.325 ns (acs_unit    2.477 ns (wide_decode
                                        held_metrics[110])    d3_form[9])
Latest register                         2.871 ns              2.871 ns
Register spread                         0.546 ns              0.394 ns
1% and 99% of all registers             2.451 / 2.782 ns      2.510 / 2.775 ns
acs_unit unit gate, early / mean        2.325 / 2.494 ns      2.609 / 2.654 ns
Slow setup after post-tree repair       +0.004 ns             +0.015 ns
Hold cells after the tree               219                   205
======================================  ====================  ====================

Run 021's tree-stage spread (0.546 ns) read 0.582 ns after routing, so
this change is expected near 0.43 ns after routing, under the own 0.50
ns; that is what run 023 (a clean clone of ad5498c) is to show. Not
checked here: the clock slew of the new buffers at the typical corner,
routing, and hold at the fast corner after routing.

Run 023 (runs/023_clean_clone_signoff.rst) then read 0.352 ns after
routing, 0.04 ns under this estimate.
