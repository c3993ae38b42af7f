.. ------------------------------------------------------------------
.. specification.rst     downham-dsp block specification
.. ------------------------------------------------------------------

==========================================
downham-dsp specification
==========================================

1 Design
========

downham_dsp is the dual-MAC VLIW DSP core of a low-cost GSM/GPRS baseband.
It runs the speech codec, the equalizer and the channel decoder. It is built
in IHP SG13G2 with the kit's standard cells and nine of the kit's SRAM
macros, closes at 117 MHz at the slow corner (1.08 V, 125 C), and is handed
to chip integration as one hard block with an L-shaped outline. The base
revision is A0. A metal-only respin, A1, is made on A0's routed database.

The block is implemented flat, as one level named downham_dsp. The
architecture follows the configurable VLIW core of *Etude et specification
d'un coeur de processeur de traitement du signal configurable pour systemes
embarques specialises* (Y. Bajot, doctoral thesis, Universite Paris VI, 2001),
chapter 3 (the configurable VLIW processor model: data path, address unit and
memory interface, control unit, instruction set), configured with the two MAC
lanes, two ALU lanes and two address units that the GSM processing chain of
its section 4.2 needs, and an add-compare-select unit as the specialized unit.

The ports, registers and host packets are specified in *downham-dsp
interface*. The instruction set and its encoding are specified in
*downham-dsp instruction set*.

2 Units
=======

The core contains the units in the following table, one RTL module or a
small group of modules each. Cell figures are measured at synthesis and
recorded in runs/.

=====================  ==================  ==============================================
Unit                   Module              Function
=====================  ==================  ==============================================
Program control        program_control     PC, fetch, branch, four-deep loop stack
Wide decode            wide_decode         Wide-table index, dispatch, predication,
                                           register and flag scoreboard
Register file          register_file       16 x 32 bits, six write ports
MAC lane (2)           mac_lane            16 x 16 fractional multiply in two stages,
                                           32-bit saturating accumulate, rounding
ALU lane (2)           alu_lane            Add, logic, barrel shift, normalize,
                                           saturation, compare to predicate
Address unit (2)       address_unit        Eight pointers, linear, modulo and
                                           bit-reversed post-modify
Data memory            data_memory         Bank selection, conflict stall, host and DMA
                                           access
Add-compare-select     acs_unit            ACS_BUTTERFLIES radix-2 butterflies, branch
                                           metrics, modulo 16-bit path metrics
Traceback              traceback_unit      One survivor row per cycle on port B
Host interface         host_interface      Two asynchronous FIFOs, packet engine,
                                           framing
DMA                    dma_engine          Block transfers to and from system SRAM
Samples and events     sample_fifo,        16-entry sample FIFO, four event outputs
                       event_unit
Spare islands          spare_island        Spare gates and a spare scan flop each
=====================  ==================  ==============================================

Kit cells are used through wrappers only: sram_512x32, sram_256x64 and
sram_2p_256x16 for the macros, clock_gate for sg13g2_slgcp_1, synchronizer and
reset_synchronizer for clock-domain crossings, and tie_low for the kept tie
cells of the ACS.

ACS_BUTTERFLIES may be 2, 4 or 8, giving 4, 2 or 1 cycles per trellis step.
It is set after the first synthesis to the value that brings the cell count
nearest 32,000 (section 9).

3 Pipeline
==========

The core issues one 32-bit instruction per cycle. The stages are listed in
the following table.

=====  ==============================================================
Stage  Work
=====  ==============================================================
F1     Next PC, loop-end compare and loop count, program memory address
F2     Program memory access, instruction captured at the macro pins
D1     Scalar decode, wide-table address
D2     Wide-table access, wide word captured at the macro pins
D3     Dispatch, predicate evaluation, scoreboard
A      Address computation and pointer update, address into X or Y memory
M      Data memory access, data captured at the macro pins
B      Load data to the register file and the lane operand registers,
       register read
E2     ALU execution, first multiply stage
E3     Second multiply stage (final add, fractional saturation)
E4     Accumulate with 32-bit saturation
=====  ==============================================================

A load reaches the accumulator in six cycles (A, M, B, E2, E3, E4). The
accumulate loop in E4 and the ACS recursion are single-cycle and are never
split. Loads write the register file at B. ALU results are registered at the
end of E2 and MAC results at the end of E4, reach younger instructions from
those registers through bypasses at B, and are written to the register file
one cycle later. Each MAC lane takes its own or the other lane's previous
result straight from these registers, so the accumulate loop holds no
register-file write multiplexer. The scoreboard in D3 holds an instruction
while a register or flag that it uses has an older write pending that the
bypass cannot supply. The hold stops only
F1 to D3, and the back end drains, so no stall signal crosses the die. A MAC
reads the value that its own instruction loads, through the bypass at B.

Each of X and Y has two banks, interleaved on the lowest word address bit.
Two accesses to one bank in one cycle stall the execute stages for one cycle,
with address unit 0 first. The 64-tap filter kernel loads one X and one Y
word every second cycle from alternating banks and sustains two MACs per
cycle with no stall.

4 Memories
==========

The nine macros are listed in the following table. All are clocked by
core_clk. BIST inputs are tied inactive, and A_DLY and B_DLY are tied to 1.

================================  ================================  ===========  =================
Instance                          Macro                             Size (um)    Use
================================  ================================  ===========  =================
program_memory_bank0, bank1       RM_IHPSG13_1P_512x32_c2_bm_bist   416.6x191.3  Program
wide_table_low, wide_table_high   RM_IHPSG13_1P_256x64_c2_bm_bist   784.5x118.8  Wide instructions
x_memory_bank0, bank1             RM_IHPSG13_1P_512x32_c2_bm_bist   416.6x191.3  X data
y_memory_bank0, bank1             RM_IHPSG13_1P_512x32_c2_bm_bist   416.6x191.3  Y data
survivor_memory                   RM_IHPSG13_2P_256x16_c2_bm_bist   420.0x137.0  ACS decisions
================================  ================================  ===========  =================

The macros cover 722,200 um2. The slow-corner clock-to-output read from the
kit's Liberty at the smallest load is 6.38 ns for the 512x32 macro, 5.15 ns
for the 256x64 macro and 5.07 ns for the two-port macro, and the output pins
allow 64 fF. With a period of 8.547 ns and a setup uncertainty of 0.26 ns,
a 512x32 read has about 1.7 ns left for the wire and the setup of its
capture register. Every macro output therefore goes straight into a capture
register placed near its pin, with no logic in between.

5 Clocks, resets and modes
==========================

The block has two clocks, listed in the following table.

=========  ========  =====================  =============================
Clock      Period    Setup / hold           Source
                     uncertainty
=========  ========  =====================  =============================
core_clk   8.547 ns  0.26 / 0.05 ns         Port core_clk (9 x 13 MHz)
host_clk   19.23 ns  0.58 / 0.05 ns         Port host_clk, asynchronous
=========  ========  =====================  =============================

The two modes are listed in the following table.

======  ==========================================  ===========================
Mode    Clocks                                      Case analysis
======  ==========================================  ===========================
func    core_clk and host_clk as above              scan_en = 0, test_mode = 0
shift   core_clk and host_clk at 40 ns (25 MHz)     scan_en = 1, test_mode = 1
======  ==========================================  ===========================

Timing is signed off at the slow corner (1.08 V, 125 C) with maximum RC and
the fast corner (1.32 V, -40 C) with minimum RC, with 5% early and late
derates on cells and nets.

The resets and what a reset of one domain does are specified in *downham-dsp
interface*, section 2. Every register of a domain takes its reset on a clock
edge, so no macro write or port transfer is cut in the middle of a cycle.

The two domains meet only in the host interface: two asynchronous FIFOs with
Gray-coded pointers, and the FIFO clear handshake. Each crossing goes through
a two-stage synchronizer and is bounded in the constraints by a maximum delay
of one core_clk period, with no hold check.

6 Ports and budgets
===================

The port budgets are listed in the following table. They count from the mean
clock arrival at the registers.

=================  ==========  =============  ============  ===================
Interface          Clock       Budget         Left inside   Edge
=================  ==========  =============  ============  ===================
Host packets       host_clk    8.7 ns in/out  9.95 ns       West
System SRAM        core_clk    4.3 ns in/out  3.99 ns       South, X1-Y0 gap
Samples            core_clk    3.0 ns in      5.29 ns       Notch, vertical
Events             core_clk    4.7 ns out     3.59 ns       Notch, horizontal
core_clk, reset    ..          ..             ..            Notch, inner corner
host_clk, reset    ..          ..             ..            West
Test               shift       shift SDC      ..            East
=================  ==========  =============  ============  ===================

The margin left inside is the period less the budget and the setup
uncertainty. Every input is registered at the port and every output is driven
by a register, so a port path holds one register, a buffer and the wire to
the pin, which the margin covers with more than 3.5 ns to spare on every
interface.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.4:1 (width to height) whose northeast
quarter is missing. The digital front end and the TDMA timer of the chip sit
in the notch. The L has three quarters of the bounding box's area. Its size
is set so that the standard cells, with scan flops and spares, and the macros
fill 50% of the L at the floorplan stage. With A for that area, the height H
and width W of the bounding box follow from 0.75 x 1.4 x H^2 = A. With the
planned 0.55 mm2 of cells and 0.72 mm2 of macros, A is 2.54 mm2 and the box
is about 2,180 x 1,560 um. The script computes it from the synthesized area.
The utilization is set low because the operand buses from the X and Y capture
registers to the lanes are the longest paths in the block.

7.2 Macros
----------

Macros go along the west and south edges, because the notch pushes them
there. Orientations are R0 or MX only, which puts the pins on the bottom or
the top edge. The keep-out is 15 um on a macro's pin edge and 40 um on its
other edges. No signal crosses a macro.

- X0, X1, Y0 and Y1 sit in one row on the south edge with their pins facing
  north (4 x 416.6 um and their gaps span about 2,000 um). A gap of about
  200 um between X1 and Y0 holds the system SRAM pins and the DMA.
- The survivor memory sits in the east end of the south strip against the
  notch's horizontal edge, pins facing south, with the ACS and traceback
  below it.
- The two wide-table halves sit at the north edge of the northwest block,
  face to face: the high half on the edge with its pins south, the low half
  below it with its pins north, so both capture banks share one channel.
- The two program memory banks sit side by side below the wide table, pins
  facing north, with the fetch logic in the channel between them and the
  wide table.

7.3 Logic
---------

The register file, the MAC lanes, the ALU lanes and the address units sit in
the middle band of the south strip, under the inner corner of the L, between
the X and Y capture registers and the dispatch registers. The host interface
sits at the west end of the middle band next to its pins. The sample FIFO
sits at the notch's vertical edge near the dfe pins.

The channels that hold logic (between the wide-table halves, between the wide
table and the program memory, and between X1 and Y0) are placement regions
for their own logic, so the capture registers sit at the pins. Soft blockages
go only into the gaps that hold no logic (between X0 and X1, between Y0 and
Y1, and between the program banks).

A macro blocks Metal1 to Metal4, so a wire can only pass it on Metal5, which
runs east to west. The wide-table halves and program bank 0 lie on the west
edge, so the channels beside them open only to the east. A net with pins on
both sides of such a macro, all within its width, is cut after placement by
two buffers just outside the macro's east keep-out, one level with each
side. Otherwise the placer draws these nets straight across the macro, and the
global router, which searches only near a net's bounding box, leaves them
there as overflow.

8 Power, clock tree, scan and spares
====================================

Standard-cell rails on Metal1 connect to vertical TopMetal1 straps, which are
the block's supply pins. Metal5 horizontal straps cross the macros' Metal4
supply pins (VDD!, VDDARRAY! and VSS!) in a macro grid. Signals use Metal1
to Metal5. TopMetal2 belongs to the chip. The static IR drop is held to 3% of
the supply on each rail. It is computed with the block fed where the chip's
TopMetal2 straps cross the block's TopMetal1 straps, on the pitch given in
the integration notes.

core_clk enters at the inner corner of the L, near the centroid of the
register load. Macro clock pins are balanced with their capture registers.
Coarse clock gates per unit (MAC lanes, ALU lanes, ACS, traceback, DMA) and
the stall gates are instantiated in the RTL. The leaf fanout is at most 8,
the kit's limit.

Full scan uses eight chains. Chains 0 to 6 hold core_clk flops and chain 7
holds host_clk flops, so no chain crosses a clock and no lockup latch is
needed. No chain ends on a synchronizer's first stage.

Spare islands take 2% of the cell area, and no logic cell lies more than
150 um from an island. Each island holds inverters, NAND2, NOR2, AND2, OR2,
NOR4, NAND4, XOR2, MUX2 and AOI cells, tie cells, and two spare flops that are
on a clock leaf and, after scan insertion, in a chain. The ACS has an island of
its own with one spare tie-high cell per compare-select.

9 Size
======

The planned size is about 32,000 cells. The measured counts at synthesis, the
value of ACS_BUTTERFLIES that was chosen from them and the runs that measured
them are recorded in runs/ and in the README.

10 Respin A1
============

A1 is a script on the A0 routed database. It uses spare cells only, adds and
moves no cell, leaves the clock tree alone, is proved equivalent to the
changed RTL, and is signed off again in the same outline and pins. Change 1
makes the ACS pick the lower predecessor on equal metrics, by moving each
compare-select's tie_in net from its tie-low cell to a spare cell that gives
a constant 1 (a tie-high cell, or a spare inverter whose input is tied low),
which adds no gate to the ACS loop. Change 2 adds a sticky saturation flag
from either MAC lane, read in STATUS bit 9 and cleared by a write of 1. A0
reads that bit as 0 and already decodes the write that clears the other
sticky flags. Each lane registers its saturation event on the free clock,
so the flag, which sits at the status logic far from lane 1, gets a whole
cycle for that wire. These nets and the tie of bit 9 are kept through the
flow for the respin.
