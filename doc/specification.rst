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

11 Speed grade at 130 MHz
=========================

11.1 Grade
----------

The 130 MHz grade is the same block run with core_clk at 7.692 ns
(10 x 13 MHz) at the slow corner (1.08 V, 125 C). Everything else is as in
sections 5 and 6: 0.26 ns setup and 0.05 ns hold uncertainty on core_clk, 5%
derates, the port budgets in ns, host_clk at 19.23 ns and scan shift at
40 ns. The outline, the pins and their order, the nine macros, the spare
cells and the modes are unchanged, and the grade drops into the same place
on the chip. It is cycle-exact with release 1.2, with the same instruction
timing, testbench, reference model, test cases and FIGURE values. Every
change is inside a pipeline stage or in the layout.

One layout is built. The flow closes it at 7.692 ns, and it is signed off at
both periods, A0 and A1 alike, as listed in the following table.

=========  ========  ===================================  ==============
Grade      core_clk  Sign-off configurations (A0, A1)     Limits
=========  ========  ===================================  ==============
130 MHz    7.692 ns  downham_dsp_130, downham_dsp_a1_130  130 MHz limits
117 MHz    8.547 ns  downham_dsp, downham_dsp_a1          117 MHz limits
=========  ========  ===================================  ==============

The two sets of limits differ only in the core_clk period. The func
constraints take that period from CORE_CLK_PERIOD. The shift constraints are
the same for both grades. At 7.692 ns the margin left inside the core_clk
ports (section 6) is 3.13 ns for system SRAM, 4.43 ns for samples and
2.73 ns for events.

11.2 Path budgets
-----------------

The figures in this section were measured on the final A0 database of
run 025 (release 1.2) with its extracted parasitics, func mode, slow corner
with maximum RC, 5% derates and core_clk at 7.692 ns. Against that period
release 1.2 fails by 0.778 ns (TNS -86.4 ns, 344 of 19,883 endpoints). The
worst path of each failing class is broken down in the following table, in
ns.

=============================  =====  =====  ======  ======  ===========  ======  ======
Class (worst path)             Clock  Setup  Derate  Budget  Spent        Skew    Slack
                               to Q                          (stages)
=============================  =====  =====  ======  ======  ===========  ======  ======
Accumulate loop                0.409  0.363  0.253   6.407   7.206 (25)   +0.021  -0.778
Register index into lane 0     0.451  0.358  0.159   6.464   7.202 (19)   +0.042  -0.696
Register index into lane 1     0.527  0.359  0.159   6.387   7.159 (23)   +0.060  -0.712
Fetch (d1_pc to A_REN)         1.220  0.087  0.227   5.898   6.077 (11)   -0.497  -0.676
Bank stall to register file    0.401  0.447  0.150   6.434   7.048 (14)   -0.034  -0.650
d3_form to address unit 0      0.433  0.359  0.252   6.388   7.254 (22)   +0.148  -0.718
held to address unit 0         0.410  0.363  0.148   6.511   7.261 (25)   +0.024  -0.726
System SRAM ready              4.300  0.339  0.260   2.533   2.752 (9)    +0.085  -0.134
Other (e5_destination)         0.910  0.364  0.260   5.898   6.604 (13)   -0.070  -0.776
=============================  =====  =====  ======  ======  ===========  ======  ======

The budget for logic and wire is the period less the setup uncertainty, the
clock-to-output of the launching register or macro, the setup time at the
capture pin and the derate on the part of the clock tree that launch and
capture do not share. The spent time runs from the launching pin's output to
the capture pin, with the 5% late derate. The skew is the capture clock less
the launch clock at nominal delays. The slack is the budget less the spent
time plus the skew. For the ready input, the 4.3 ns used outside the block
takes the place of the clock-to-output and counts from the mean clock
arrival at the registers. The worst path of the other class runs from
mac_lane_1.e5_destination to address_unit_1.areg_pending_value.

The accumulate loop spends 2.17 ns in two sg13g2_buf_2 placement buffers
behind its select register (fanout41427 at 405 fF and place36205, with 1.28
and 0.76 ns of slew). The fetch path loses 1.22 ns in the clock-to-output of
d1_pc, which drives 208 fF.

The fix of each class is given in the following table. A duplicated
register is loaded from the same next-state logic on the same clock as the
original, never a cycle later, so the cycle counts stay those of release
1.2, and each copy drives only its own group of loads. Synthesis would
merge equal registers, so every copy and its original are kept.

============================  =========  ==================================================
Class                         Failing    Fix
============================  =========  ==================================================
Accumulate loop               66         The accumulator select of E4 and its two bypass
                                         selects (own and neighbouring lane) have four
                                         copies each, one per byte of the accumulator
                                         multiplexer, so that a select bit drives 8
                                         multiplexer inputs instead of 32.
Register index into lanes     16, 26     Each of the eight operands (A and B of each ALU
                                         and MAC lane) has a one-hot select register,
                                         decoded from the stage M field and loaded on
                                         stage B's clock gate, so that it holds with B.
                                         An ALU operand selects one of 16 entries or a
                                         MAC result (18 bits), a MAC operand an entry and
                                         its half (36 bits). The MAC result bypass is
                                         decided in M from the E4 state. The ALU result
                                         and load bypasses are still decided in B.
Program and wide-table fetch  5          The program banks read in every running cycle
                                         and the wide table in every cycle that D1 holds
                                         a valid word, so their enables come from
                                         registers alone. A fetch parked by a hold is
                                         copied from the bank capture register into a
                                         parked-word register, the skid register loads
                                         whenever it is free, and a registered select
                                         picks the word for D1. A word fresh from the
                                         capture register passes the same two
                                         multiplexers as in release 1.2. The macro clock
                                         pins take the latency of section 11.4.
Bank stall to register file   52         The bank compare stays in stage A, because in D3
                                         it would miss the post-modify of the instruction
                                         in A. The stall register has nine copies, for
                                         the register file, the operand stage, each ALU
                                         and MAC lane, each address unit and the wide
                                         decode, each on the original's clock.
Wide decode to address units  59         Each address unit takes its slot and store-data
                                         fields from its own copies of the three form
                                         bits that it uses and of held, loaded with the
                                         originals on their clocks.
System SRAM ready             18         sram_req_ready keeps its use in the same cycle on
                                         the hold and advance selects, because a
                                         registered ready would send a request twice and
                                         skip the next. The request and skid registers
                                         are fenced into the channel at the system SRAM
                                         pins (section 7), and the selects are buffered
                                         by repair at the grade's period.
Others                        about 100  Repair at placement, after the tree and at
                                         global route with the grade's period.
============================  =========  ==================================================

The two spare islands that the respin's saturation flag needs are placed
on each lane's registered saturation event once the lanes are placed, so
that the flag's inputs start at a spare inverter within 150 um. They are
left out of the islands' proof of reach.

11.3 Clock tree
---------------

The tree is derived from its sinks. core_clk enters at the inner corner of
the L, at (1,258.9, 891.1) um, beside the corner at (1,249.0, 892.1) um of
the 2,497.9 x 1,784.2 um box. The three far corners of the L (northwest,
southwest and southeast) each lie about 2,140 um from it along the routing
grid. The sinks of run 025 are listed in the following table.

============================  =====  =============================================
Sink                          Count  Note
============================  =====  =============================================
core_clk registers            6,718  Including spare and scan flops
Macro clock pins              10     Nine macros, two ports on the survivor memory
Clock gates (sg13g2_slgcp_1)  42     Each followed by one sg13g2_buf_16
host_clk registers            376    Own tree of 3 to 4 levels, unchanged
============================  =====  =============================================

With at most 8 loads on a net (the Liberty fanout limit), the 6,718
registers need 840 leaf buffers, these need 105 buffers above them, then 14,
then 2, then the root. A tree without gates or repeaters would thus have
five buffer levels, the root included. The kit's only clock gate,
sg13g2_slgcp_1, has drive 1. Into eight buffers over 150 um it takes 0.82 ns
with a 0.97 ns slew, against 0.23 ns into one sg13g2_buf_16. Each gate
therefore drives one strong buffer, which counts as a level. The distance to
the far corners is covered by sg13g2_buf_16 repeaters about 535 um apart
along each arm, four to a far corner, which also feed the branches.

The delay of each level, read from the slow Liberty tables at an input slew
of 0.08 ns with the clock wire of the flow's RC settings (0.92 ohm and
0.179 fF per um), is listed in the following table.

============  ==============  ========================================  ========
Level         Cell            Load                                      Delay ns
============  ==============  ========================================  ========
Clock input   core_clk pin    As in run 025                             0.180
Root          sg13g2_buf_16   8 buffers over 300 um (181 fF)            0.216
Arm repeater  sg13g2_buf_16   535 um to the next, 2 branches (154 fF)   0.196
Clock gate    sg13g2_slgcp_1  One buffer at 20 um (19 fF)               0.231
Gate buffer   sg13g2_buf_16   8 buffers over 300 um (181 fF)            0.192
Branch        sg13g2_buf_16   8 buffers over 150 um (154 fF)            0.174
Leaf          sg13g2_buf_16   8 registers over 120 um (43 fF)           0.133
============  ==============  ========================================  ========

The delays include the wire's RC. A register at a far corner behind a clock
gate sits nine cells below the pin (root, four repeaters, gate, gate buffer,
branch, leaf), at 1.91 ns, or 2.01 ns with the late derate. A gate with more
than 512 registers needs a second branch level, which gives 2.19 ns. Release
1.2 has 11 to 20 buffer levels above its registers and 2.528 to 2.888 ns of
insertion at the slow corner (run 025, late derate). The arms use
sg13g2_buf_16, because an sg13g2_buf_8 repeater would take 0.243 ns.
Registers near the pin reach their leaves in about 1.13 ns and are delayed
to the insertion of the far corners, so that the spread stays within
0.50 ns.

The derate on a path whose launch and capture share only the pin and the
root is 5% of both insertions, about 0.20 ns at 2.0 ns each, against 0.26 ns
for the worst unshared paths of run 025 (2.778 and 2.448 ns). The new tree
therefore gains at most 0.06 ns, and no fix of section 11.2 depends on it.

The tree as built (flow/cts.tcl) follows that plan with sg13g2_buf_8
where a strong buffer of its own is not needed. A root sg13g2_buf_16 beside
the pin drives one arm buffer for each of the three quadrants of the L,
halfway to the quadrant's centre, which drives a quadrant buffer at the
centre. Each quadrant buffer drives four branch buffers at the centres of
its quarters, and each branch up to four tap buffers (sg13g2_buf_8) at the
centroid of the free registers of one sixteenth of the quadrant. The clock
gates hang on the arm nets, through feed buffers shared by gates within
200 um of each other, or directly for a gate of more than 300 registers,
and each gate drives one sg13g2_buf_8 beside it. The tree builder then
builds only the leaves below the taps and gate buffers, in clusters of at
most 8 registers within 60 um. Registers far from their leaf get a buffer
of their own, nets over the fanout limit are split, and early branches and
leaves are delayed toward a common target half a buffer above the register
mean.

11.4 Macro clock latency
------------------------

At the slow corner the kit's Liberty gives a read of 6.43 ns for the 512x32
macro, 5.20 ns for the 256x64 macro and 5.13 ns for the two-port macro
(clock slew 0.06 ns, 10 fF). At a clock slew of 0.11 ns and an input slew of
0.19 ns the setup is 0.40 ns for A_MEN, 0.39 ns for A_WEN and 0.01 ns for
A_REN, while the address and data pins have negative setup (-0.56 to
-0.80 ns). A 512x32 read with the late derate and a 0.33 ns capture setup
leaves only 0.35 ns of the 7.692 ns period, so those macros need a clock
close to that of their capture registers. The 256x64 read leaves about
1.6 ns, and the wide table can take a later clock, which helps its enable
and address inputs.

A macro clock pin moved later by a time t gains t on every input path and
loses t on every read path. The latency that balances the two is therefore
the run 025 latency plus half the read slack less half the worst input
slack, both measured at 7.692 ns. The resulting latency of each macro is
listed in the following table, in ns, with the worst input pin. The A_REN
paths of program_memory_bank0 (-0.18 ns) and wide_table_low (-0.68 ns) are
left out, because the fetch fix of section 11.2 replaces them.

====================  ==========  ==============  ==========  ========  ===========
Macro                 Clock pin,  Worst input     Read        Balanced  From the
                      run 025     slack (pin)     slack       slack     register mean
====================  ==========  ==============  ==========  ========  ===========
program_memory_bank0  2.688       +0.11 (A_WEN)   +0.20       +0.16     +0.04
program_memory_bank1  2.707       -0.07 (A_WEN)   +0.18       +0.06     +0.14
wide_table_low        2.132       -0.12 (A_WEN)   +2.12       +1.00     +0.56
wide_table_high       2.136       +0.27 (A_WEN)   +2.10       +1.19     +0.36
x_memory_bank0        2.684       +0.24 (A_DIN)   +0.32       +0.28     +0.03
x_memory_bank1        2.711       +0.91 (A_DIN)   +0.32       +0.62     -0.27
y_memory_bank0        2.789       +0.66 (A_MEN)   +0.29       +0.48     -0.09
y_memory_bank1        2.789       +0.49 (A_DIN)   +0.32       +0.41     +0.01
survivor_memory       2.850       +2.62 (B_MEN)   +1.67       +2.15     -0.32
====================  ==========  ==============  ==========  ========  ===========

The register mean is 2.690 ns in run 025. The tree aims each macro clock
pin at its offset from the mean register arrival in the last column. Both
clock pins of the survivor memory take its offset, because port A has no
read path. As built, each SRAM's clock buffer is first fed for the register
mean and then moved by half the difference between the worst setup slack
out of the macro and into it, both measured after the tree is built and
before timing repair. Since that balance can be wider than the slack of
program bank 1, its paths are judged after repair, at every corner, by
sign-off's slack.

11.5 Size and power
-------------------

The cell ceiling stays at 64,000. Release 1.2 has 60,409 logic cells at
sign-off, which leaves 3,591 for the duplicated registers and the earlier
decoders. The grade's RTL synthesizes to 59,998 cells without ABC's
buffers, against 60,569 for release 1.2 in the same count, because the
flat one-hot operand read is smaller than the decoded one it replaces. Power rises with the clock from 67.4 mW at 117 MHz (run 025,
typical corner, workload) to about 75 mW, and the static IR drop with it
from 0.107% to about 0.12% of the supply, against the 3% allowed. Both
figures are scaled from run 025 and not measured.
