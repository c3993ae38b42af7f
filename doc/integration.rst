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
the chip. The block's abstract has no obstruction on TopMetal2.

The chip is expected to run TopMetal2 straps east-west across the block, a
VDD and a VSS strap in every 100 um of height, each at least 10 um wide. The
block's static IR drop is computed with the supply fed where those TopMetal2
straps cross the block's TopMetal1 straps, and is held to 3% of the supply on
each rail. The chip's own drop down to TopMetal2 comes on top of that and is
the chip's share of the budget.

The assumed feed points are given in the following table. Each lies on a
TopMetal1 strap where an assumed TopMetal2 strap of the same net crosses it.
signoff/downham_dsp.power.toml lists all of them and is written from the
power grid by make power-sources.

=====  =====================================  ===============================  ======
Net    x of the straps (um)                   y of the feed points (um)        Points
=====  =====================================  ===============================  ======
VDD    21.6, then every 75.6, to 2440.8       25, then every 100, to 1725      450
VSS    13.6, then every 75.6, to 2432.8       75, then every 100, to 1775      450
=====  =====================================  ===============================  ======

Points that would fall in the notch are left out.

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

Chain i runs from scan_in[i] to scan_out[i]. The chains are stitched after
placement by clock domain and in placement order, so their lengths and
order are those of each build. They are written to scan_chains.txt in the
build folder, and the lengths of the recorded runs are in runs/. The A1
respin keeps the A0 order. The shift constraints are in the shift mode SDC
(section 5), and every chain is flushed in simulation on the final netlist
by make scan-shift.

5 Hand-off views
================

The views of A0 are gathered in build/flow/final/views by make views, and
those of A1 in build/eco/final/views by make views-a1. Each is made from
the final database of its revision, downham_dsp.odb. The final stage writes
the layout views and the slow and fast corners (flow/final.tcl), and
flow/views.tcl adds the typical corner and the constraints of each mode,
the functional mode once for each grade. The following table lists the
views.

==========================  =====================  ==========================================
File                        Corner                 Made by
==========================  =====================  ==========================================
downham_dsp.gds             none                   def2stream from the final DEF, cells and
                                                   SRAMs merged from the kit's GDS
downham_dsp.lef             none                   write_abstract_lef, obstructions cut to
                                                   the L, none on TopMetal2
downham_dsp.v               none                   write_verilog, fill cells left out
downham_dsp_power.v         none                   write_verilog with supply pins, fill
                                                   cells left out
downham_dsp_slow.spef       maximum RC             final.tcl, capacitance scaled by 1.12
downham_dsp_typ.spef        nominal RC             views.tcl, extraction not scaled
downham_dsp_fast.spef       minimum RC             final.tcl, capacitance scaled by 0.88
downham_dsp_slow.lib        slow, 1.08 V, 125 C    final.tcl, write_timing_model on the
                                                   slow SPEF
downham_dsp_typ.lib         typical, 1.2 V, 25 C   views.tcl, write_timing_model on the
                                                   typical SPEF
downham_dsp_fast.lib        fast, 1.32 V, -40 C    final.tcl, write_timing_model on the
                                                   fast SPEF
downham_dsp_func_130.sdc    functional, 130 MHz    views.tcl, write_sdc, core_clk 7.692 ns
downham_dsp_func_117.sdc    functional, 117 MHz    views.tcl, write_sdc, core_clk 8.547 ns
downham_dsp_shift.sdc       scan shift mode        views.tcl, write_sdc
==========================  =====================  ==========================================

Each Liberty view is written in an OpenROAD session of its own, with only
that corner's libraries loaded, because with several corners loaded the
fast view takes the slow corner's delays. Its library name is
downham_dsp_CORNER. The parasitics come from the kit's extraction rules.
Their capacitance is scaled by the factors in the table, the factors
that sign-off states for its maximum and minimum RC corners; resistance
is not scaled. The SRAM macros are
timed by the kit's Liberty files, whose fast corner is at -55 C rather
than -40 C.

6 Conditions of the timing model
================================

The Liberty views hold under the following conditions.

* Clocks are propagated through the block's own clock tree, so the
  insertion delay inside the block is part of every arc.
* The source latency is set to zero before the model is written, so the
  arcs count from the clock ports and the chip adds its own latency.
* The ports are bare. The driving cell of the SDC is removed in the
  sessions that write the models, because write_timing_model would count
  it into every arc. Input slews and output loads are the table axes of
  the model.
* The SDC views keep the block's own port conditions: every input is
  driven by sg13g2_buf_4 and every port carries 10 fF. The port budgets
  of the SDC count from the mean clock arrival at the port registers.
* The Liberty views are of the functional mode, with scan_en and
  test_mode at 0. The shift mode SDC holds both at 1 and clocks both
  domains at 25 MHz.
* The derates of the SDC (0.95 early, 1.05 late on cells and nets) are
  in place when the models are written.

The worst setup and hold slack of each corner is printed by make views. The
figures of each release are kept in runs/.

7 What was not checked
======================

The Liberty views are not compared against flat timing of the chip.
Sign-off times the layout at the slow, typical and fast corners, but no
Liberty view is compared against it; each view is written in a session
with its own corner alone. The RC factors of
the SPEF views are sign-off's, not a corner extraction of the kit, which
ships nominal rules only. The A0 and A1 layouts are compared by make xor,
which XORs every layer below Metal1, Cont included, and the layers above
the metal stack, and ignores texts. Their figures for each release are
in runs/.
