.. ------------------------------------------------------------------
.. 019_tree_estimate_trials.rst     clock estimate, far registers, respin inputs
.. ------------------------------------------------------------------

Run 019: clock estimate, far registers and respin inputs, on run 016
=====================================================================

Trials on run 016's databases (commit c63ada3) in build folders of
their own, three to six threads, with the scripts of commits bc0ae04 to
29146b7. They decided the changes that run 020 (a clean clone of
29146b7) takes to sign-off. Nothing here is a sign-off.

Clock wire estimate against extraction
--------------------------------------

scripts/clock_groups.tcl on run 016's final database, slow corner,
three ways: with the slow SPEF that the final stage extracted; with the
placement estimate at the platform's clock wire resistance (2.07
ohm/um, the tree stage's estimate until now); and with the placement
estimate at 0.92 ohm/um. That value is what ``rc_correlation.py fit``
now gives for the clock estimate: the resistance per micron of the 42
extracted two-pin tree nets of at least 100 um (12,111 um, vias
included) in run 014's data, the data that flow/rc_layers.tcl was
generated from. On the same tree, per clock gate group (43 groups):

==========================  ============================  ============================
Mean arrival, estimate      Clock wire 2.07 ohm/um        Clock wire 0.92 ohm/um
minus extraction            (tree stage until now)        (rc_layers.tcl now)
==========================  ============================  ============================
Average over groups         +0.194 ns                     -0.009 ns
Standard deviation          0.091 ns                      0.041 ns
Range                       +0.025 to +0.387 ns           -0.113 to +0.042 ns
Earliest / latest register  2.798 / 3.328 ns              2.524 / 3.126 ns
                            (extracted 2.507 / 3.151)     (extracted 2.507 / 3.151)
acs_unit unit gate, mean    3.065 ns (extracted 2.678)    2.693 ns (extracted 2.678)
==========================  ============================  ============================

At the platform's resistance the tree stage saw acs_unit's unit gate
0.39 ns later than it was routed, and balanced the other groups to
that, which fits the 0.643 ns spread that run 016 read after routing. At 0.92 ohm/um its
estimate follows the routed tree within the spread of a group.
flow/rc_layers.tcl was regenerated: only the set_wire_rc -clock line
changed.

Registers far from their tree buffer
------------------------------------

In run 016's routed database the leaf net
clknet_4_2__leaf_operand_stage.alu1_clock ran from its buffer at
(1611, 576) to registers at (1221, 1323), 1,150 um away. The tree stage
had left it 5 loads; antenna repair put 9 diodes on it (14 loads, over
the fanout limit of 8), and these registers gave the 220.2 ps clock
slew at 8 pins at the typical corner. flow/cts.tcl now gives every
group of registers more than 400 um (Manhattan) from the driver of their
tree net a sg13g2_buf_8 beside them, and then feeds that buffer from the
net higher in the same branch whose arrival brings the registers closest
to their gate's mean.

The tree stage (flow/cts.tcl, four threads) on run 016's placed
database, clock_groups.tcl with the placement estimate at 0.92 ohm/um
on its output:

============================================  ==========  ==========  ============
Tree stage trial                              Earliest    Latest      Spread
============================================  ==========  ==========  ============
Run 016's tree (2.07 ohm/um), as routed        2.507       3.151       0.644
Far buffers, tree balanced at 2.07 ohm/um      2.382       3.176       0.794
Far buffers, tree balanced at 0.92 ohm/um      2.310       2.959       0.649
Far buffers fed higher, at 0.92 ohm/um         2.325       2.834       0.509
============================================  ==========  ==========  ============

The last trial put 24 buffers beside 39 registers and fed 20 of them
higher in their branch; the balancing added 15 buffers before clock
gates and moved 3 gates up a level. Its earliest group is still
acs_unit's unit gate (2.325 ns, mean 2.494), whose latest register
(2.768 ns) keeps the balancing from delaying it. The spread after
routing is run 020's to show.

Respin inputs
-------------

eco/respin.tcl now cuts each input of the saturation flag longer than
300 um with an even number of spare inverters from the islands nearest
its share of the straight line. On run 016's A0 final database (six
threads, 18 min 44 s):

==============================  ==================================================
Respin trial                    Result
==============================  ==================================================
mac0_saturated, 494 um          spare_island_06.inverter_0, spare_island_42.inverter_0;
                                hops 186, 173 and 200 um
mac1_saturated, 740 um          spare_island_45.inverter_1, spare_island_32.inverter_0;
                                hops 268, 240 and 240 um
Spares used                     12 (8 before), 28 nets touched, 208,588 cells
                                before and after
Router, antennas                0 violations; check_antennas 0 nets (1 in run 016)
Slack through the lanes' flags  +5.944 and +5.438 ns into the flag (slow,
                                placement estimate)
==============================  ==================================================

Sign-off's antenna check on this trial was not run; run 020 runs it.

Cells added
-----------

In run 016 the frozen check's cells_added read 4. Its netlists of the
A0 and A1 final databases differ, besides the changed connections, in
the four spare tie-highs of acs_unit's island that change 1 uses: in A0
they were written as ``sg13g2_tiehi ... ();``, with no connection at
all. rtl/acs_spare_island.v now gives each spare tie-high a net of its
own; a synthesis of that RTL keeps them
(``.L_HI(\acs_unit.acs_spare_island.spare_tie_out[0] )``). That the
count then reads 0 is run 020's to show.
