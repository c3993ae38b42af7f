.. ------------------------------------------------------------------
.. integration.rst     notes for integrating downham_dsp in the chip
.. ------------------------------------------------------------------

==========================================
downham-dsp integration notes
==========================================

downham_dsp is delivered as one hard block with an L-shaped outline. These
notes give what the chip needs to place, feed, clock and connect it. The
ports and their protocols are specified in *downham-dsp interface*.

1 Outline and pins
==================

The outline is a 1.4:1 rectangle whose northeast quarter is missing. The
die and the core are the same L polygon, so standard cells may lie up to the
block edge. The size follows from the synthesized area (*downham-dsp
specification*, section 7.1). The size of each run is recorded in runs/.

The pins sit on the edges listed in the following table. Pins on the north
and south edges are on Metal2, those on the east and west edges on Metal3,
each on a routing track.

=========================================  =====================================
Ports                                      Edge
=========================================  =====================================
host_clk, host_rst_n, host_in_*,           West, middle band of the south strip
host_out_*
sram_*                                     South, between x_memory_bank1 and
                                           y_memory_bank0
dfe_*                                      Notch, vertical edge, above the inner
                                           corner
core_clk, core_rst_n, evt_out*             Notch, horizontal edge, next to the
                                           inner corner
scan_en, test_mode, scan_in*, scan_out*    East edge of the south strip
=========================================  =====================================

The chip's digital front end and TDMA timer are expected in the notch, next
to the dfe and evt pins.

2 Power
=======

The supply pins are vertical TopMetal1 straps, 4 um wide at a pitch of
75.6 um, alternating VDD and VSS, over the whole L. Metal1 rails connect to
them directly, and the SRAM macros connect through Metal5 straps over their
Metal4 supply pins. Signals stay on Metal1 to Metal5, and TopMetal2 is left to
the chip.

The chip is expected to run TopMetal2 straps east-west across the block, a
VDD and a VSS strap in every 100 um of height, each at least 10 um wide. The
block's static IR drop is computed with the supply fed where those TopMetal2
straps cross the block's TopMetal1 straps, and is held to 3% of the supply on
each rail. The chip's own drop down to TopMetal2 comes on top of that and is
the chip's share of the budget.

3 Clocks and resets
===================

core_clk (117 MHz) and host_clk (52 MHz) are asynchronous. core_clk enters at
the inner corner of the L, which lies near the centroid of the register load.
Each reset is synchronized in the block and must be held low for at least two
rising edges of its own clock. Both resets are asserted together at power-on.
In test_mode the reset synchronizers are bypassed.

4 Test
======

The block has full scan with eight chains, chains 0 to 6 on core_clk and
chain 7 on host_clk, shifted at 25 MHz with scan_en and test_mode high. The
clock gates take scan_en as their test enable.
