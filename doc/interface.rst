.. ------------------------------------------------------------------
.. interface.rst     ports, registers and packets of downham_dsp
.. ------------------------------------------------------------------

==========================================
downham-dsp interface
==========================================

downham_dsp is the dual-MAC VLIW DSP core of a GSM/GPRS baseband. It is
delivered as one hard block. This document gives every port, every register
and packet that the host sees, and the outcome wherever two requests can meet
on one address or resource. The instruction set is in the companion document,
*downham-dsp instruction set*.

1 Ports
=======

All ports are listed in the following table. Directions are seen from the
block. Every output is driven by a register. Every input is registered before
it reaches wide logic.

=====================  =====  ======  ==========  ===========================================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  ===========================================
core_clk               in     1       ..          Core clock, 117 MHz
core_rst_n             in     1       ..          Core domain reset, active low
host_clk               in     1       ..          Host clock, 52 MHz, asynchronous to core_clk
host_rst_n             in     1       ..          Host domain reset, active low
host_in_valid          in     1       host_clk    Inbound packet word valid
host_in_ready          out    1       host_clk    Inbound packet word accepted
host_in_data           in     32      host_clk    Inbound packet word
host_in_last           in     1       host_clk    Last word of an inbound packet
host_out_valid         out    1       host_clk    Outbound packet word valid
host_out_ready         in     1       host_clk    Outbound packet word accepted
host_out_data          out    32      host_clk    Outbound packet word
host_out_last          out    1       host_clk    Last word of an outbound packet
sram_req_valid         out    1       core_clk    System SRAM request valid
sram_req_ready         in     1       core_clk    System SRAM request accepted
sram_req_write         out    1       core_clk    1 for a write, 0 for a read
sram_req_addr          out    18      core_clk    System SRAM word address
sram_req_wdata         out    32      core_clk    Write data
sram_rsp_valid         in     1       core_clk    Read response valid (one cycle a word)
sram_rsp_data          in     32      core_clk    Read response data
dfe_valid              in     1       core_clk    Sample valid (one cycle a sample)
dfe_data               in     32      core_clk    Sample, I in bits 31:16, Q in bits 15:0
evt_out                out    4       core_clk    Event outputs
scan_en                in     1       ..          Scan shift enable, also clock-gate test enable
test_mode              in     1       ..          Test mode, bypasses the reset synchronizers
scan_in                in     8       ..          Scan chain inputs (chains 0 to 6 core_clk, 7 host_clk)
scan_out               out    8       ..          Scan chain outputs
=====================  =====  ======  ==========  ===========================================

A transfer on a valid/ready port happens on a rising clock edge at which both
valid and ready are high. An output that offers a transfer keeps valid high
and every other signal of the port unchanged until the transfer happens.

2 Clocks and resets
===================

2.1 Reset synchronizers
-----------------------

Each reset pin is sampled in its own domain by a two-stage reset_synchronizer.
The reset reaches the logic of the domain on a clock edge, one or two edges
after the pin falls, and leaves it on the second rising edge after the pin
rises. No register of either domain is reset in the middle of a cycle, so a
macro write or a port transfer is never cut. A reset pulse must span at least
two rising edges of its own clock. With test_mode high the synchronizers are
bypassed and the pins reset their domains directly.

At power-on both resets are asserted together. A state that only power-on
clears (section 6.3) is cleared while both domains are in reset at once.
Every output reads 0 while its domain is in reset, except the system SRAM
request port through a core reset alone. An offered request stays offered
(section 6.3), and while sram_req_valid is low the other request outputs may
hold any value. A reset of both domains clears the port.

The edge on which a reset leaves its domain still acts as a reset edge, so a
sample at that edge is not stored. A system SRAM response with no read
outstanding at the edge on which a core reset alone leaves is counted as
stray (section 6.2).

2.2 Reset of one domain alone
-----------------------------

The following table gives what a reset of one domain alone does.

===========================  ==============================  ==============================
Part                         core_rst_n alone                host_rst_n alone
===========================  ==============================  ==============================
Core pipeline, registers     Reset to 0 (R0 to R15, F1 to    Keeps running
                             F7, every P, M and L). The
                             core is halted with PC 0
Memories (program, wide,     Contents kept                   Contents kept
X, Y, survivor)
Packet engine (core side)    Reset                           Reset
Both host FIFOs              Both sides cleared              Both sides cleared
Host framing state           Kept, see below                 Reset
DMA                          Stopped, outstanding read       Keeps running
                             count kept (section 6.3)
Sample FIFO, events          Reset (events low)              Kept
===========================  ==============================  ==============================

The two FIFOs between host_clk and core_clk are cleared by a handshake. When
either reset asserts, that side blocks its FIFO port and sends a clear request
to the far side through a synchronizer. The far side blocks its own port,
clears its pointers and acknowledges. Both ports stay blocked until both sides
are cleared and both resets have ended. No word written before the reset is
delivered after it, whatever the length of the pulse.

No port accepts a transfer while the logic behind it is in reset.
host_in_ready is low while either domain is in reset or the FIFO clear is in
progress. A core reset reaches the host side through a synchronizer, so
host_in_ready falls within three host_clk cycles after the core domain enters
reset. A word accepted in that window belongs to a packet that the reset cut
and is discarded with the rest of that packet, so a host that sends a packet
across a core reset must expect no reply and send it again. A host reset
clears host_out_valid, host_out_last and host_out_data, which read 0 until
the port next offers a word. sram_req_valid rises for no new request during a
core reset. Samples that arrive during a core reset are not stored and set no
flag.

After a core reset alone the host framing state discards the rest of an
inbound packet that the reset cut, up to and including its word with
host_in_last, without PACKET_ERROR. An outbound packet that the reset cut is
closed with the abort word 0xF000_0000, which carries host_out_last. An
outbound word that was valid when the reset came stays valid until it is
accepted, and the abort word follows it.

3 Host packets
==============

3.1 Format
----------

Every packet starts with a header word. The packet ends with the word that
carries host_in_last (host_out_last outbound).

======  ==========  ===================================================
Bits    Field       Meaning
======  ==========  ===================================================
31:28   command     Section 3.2
27:24   space       Section 3.3
23:16   count       Reply header only: number of data words less one
15:0    address     First word address in the space
======  ==========  ===================================================

3.2 Commands
------------

The commands are listed in the following table.

=======  =======  ========================================================
Code     Name     Packet
=======  =======  ========================================================
0x1      WRITE    Header, then 1 to 256 data words to consecutive addresses
0x2      READ     Header, then one count word (bits 8:0, 1 to 256, bits
                  31:9 ignored)
0x3      START    Header alone. The core starts at the header's address
0x4      HALT     Header alone. The core stops fetching
0x8      REPLY    Outbound: header, then count + 1 data words
0xF      ABORT    Outbound: 0xF000_0000 with host_out_last, after a cut reply
=======  =======  ========================================================

A READ is answered with one REPLY packet. Its header repeats the space and
address and gives the number of words less one in bits 23:16. A WRITE header
with host_in_last writes nothing. A READ whose header carries host_in_last, a
READ of more than two words, a packet with an unknown command or space, a
START or HALT with more than one word, and a START while the core runs are
discarded to their last word and set PACKET_ERROR. Words past the 256th of a
WRITE are discarded and set PACKET_ERROR. START clears the loop stack and the
cycle counter, and HALT lets every instruction already past fetch complete.

3.3 Spaces
----------

The address spaces are listed in the following table.

=====  =============  =======  ===============================================
Code   Space          Words    Notes
=====  =============  =======  ===============================================
0      Program        1024     Only while halted
1      Wide table     1024     Only while halted. Entry address[9:2], word
                               address[1:0] holds bits 32k+31:32k
2      X memory       1024     Word address, bank = address[0]
3      Y memory       1024     Word address, bank = address[0]
4      Registers      16       Section 4
=====  =============  =======  ===============================================

A packet's addresses count modulo the size of its space, so a packet that
runs past the end wraps to word 0.

The wide table is 64 bits wide on each macro and has no write mask, so host
writes to it go in aligned pairs. An even word is held and written together
with the following odd word of the same packet. An even word without its odd
partner, or an odd word without its even partner, is discarded. While the
core runs, a write to space 0 or 1 is discarded and a read of space 0 or 1
is answered with a full REPLY whose data words are zero, and both set
REFUSED.

4 Registers
===========

The registers are reached by the host in space 4 and by the core through the
special registers of the instruction set. Both reach the same register. When
both write one register in one cycle the core's write is done last, so it
stays.

=======  ==================  ======  =============================================
Address  Name                Access  Contents
=======  ==================  ======  =============================================
0x0      STATUS              R/W1C   Table below
0x1      PC                  R       Address of the next instruction to fetch
                                     (after a HALT instruction, the address
                                     after it)
0x2      CYCLES              R       Core cycles since START while running. A
                                     program's first instruction issues in the
                                     fifth counted cycle, and the cycle in which
                                     a HALT instruction issues is the last
                                     counted
0x3      EVENTS              R/W     evt_out value in bits 3:0
0x4      DMA_SYSTEM_ADDRESS  R/W     System SRAM word address, bits 17:0
0x5      DMA_LOCAL_ADDRESS   R/W     Bit 10 memory (0 X, 1 Y), bits 9:0 word address
0x6      DMA_CONTROL         R/W     Write: bits 9:0 length less one, bit 16
                                     direction (0 system to local, 1 local to
                                     system), bit 31 start. Read: bit 31 busy,
                                     bits 9:0 words still to transfer, modulo
                                     1024
0x7      SAMPLE_COUNT        R       Words in the sample FIFO, 0 to 16
0x8      ACS_STEPS           R       Trellis steps since the last ACS start
0x9      ACS_CYCLES          R       Cycles in which the recursion worked on a
                                     step since the last ACS start
0xA      STRAY_RESPONSES     R       System SRAM responses with nothing
                                     outstanding, saturating at 255
=======  ==================  ======  =============================================

A transfer leaves DMA_SYSTEM_ADDRESS and DMA_LOCAL_ADDRESS as written. During
a transfer the local word address counts modulo 1024 within the memory given
by bit 10, and the system address modulo 2^18.

Writes to a read-only register, and writes to the DMA registers while the DMA
is busy, are ignored. Addresses 0xB to 0xF read as zero.

The STATUS bits are listed in the following table. A write of 1 to a sticky
bit clears it. A write of 1 to bit 5 also clears STRAY_RESPONSES.

====  ================  ======  ==========================================
Bit   Name              Kind    Set when
====  ================  ======  ==========================================
0     RUNNING           state   The core fetches instructions
1     SAMPLE_OVERFLOW   sticky  A sample arrived with the FIFO full
2     SAMPLE_UNDERFLOW  sticky  The core read the empty sample FIFO
3     PACKET_ERROR      sticky  A packet was discarded (section 3.2)
4     REFUSED           sticky  A program or wide-table access while running
5     STRAY_RESPONSE    sticky  A system SRAM response with nothing outstanding
6     DMA_BUSY          state   The DMA has a transfer in progress
7     ACS_BUSY          state   The ACS has a step queued or in progress
8     TRACEBACK_BUSY    state   A traceback is in progress
9     SATURATION        --      Reserved, reads 0
10    ACS_OVERRUN       sticky  A step input arrived with the ACS queue full
11    LOOP_OVERFLOW     sticky  A fifth nested LOOP was issued
====  ================  ======  ==========================================

5 Samples and events
====================

Each cycle with dfe_valid high stores dfe_data in the 16-entry sample FIFO.
A sample that arrives with the FIFO full is dropped and sets SAMPLE_OVERFLOW.
When a sample arrives in the cycle in which the core takes the last free
entry's oldest word, the read happens first and the sample is stored. The
core reads the FIFO through the special register SAMPLE. A read of the empty
FIFO returns 0 and sets SAMPLE_UNDERFLOW.

evt_out follows the EVENTS register. The instruction EVT sets, clears or
pulses event bits. A pulsed bit is high for exactly one core_clk cycle and
leaves EVENTS unchanged.

6 System SRAM port
==================

6.1 Requests and responses
--------------------------

The DMA issues one request per accepted transfer. A read is answered by one
response, in request order, with sram_rsp_valid high for one cycle. A write
gets no response. The DMA never has more reads outstanding than its
response buffer holds (4 words). The DMA issues from its own state and never
looks at sram_req_ready, which only loads the port register and a one-entry
skid buffer behind it. A request issued in the cycle in which ready falls
waits in the skid buffer.

6.2 Stray responses
-------------------

A response that arrives with no read outstanding is dropped. It sets
STRAY_RESPONSE and increments STRAY_RESPONSES.

6.3 Core reset with requests outstanding
----------------------------------------

A request that is offered on the port or held in the skid buffer when a core
reset comes stays offered until it is accepted, so it reaches the system SRAM
and its response comes. The count of outstanding reads is cleared only at
power-on. Through a core reset it keeps counting responses down, and the
words that arrive then are dropped. A new transfer issues no request until
the count is zero, so a response to a request from before the reset is never
taken as new data.

7 Requests that meet
====================

The outcome of every pair of requests that can meet on one address or
resource is given in the following table.

=========================================  ==============================================
Requests                                   Outcome
=========================================  ==============================================
Both address units on one bank in one      The execute stages stall one cycle. Unit 0
cycle                                      accesses first, unit 1 one cycle later, so a
                                           read by unit 1 sees a write by unit 0
DMA or host against an address unit on     The address unit goes first. DMA and host
one bank                                   wait for a cycle that the core leaves free.
                                           A core that uses the bank in every cycle
                                           holds them off for as long as it does
DMA against host on one bank               The DMA goes first. The order of a DMA and a
                                           host access to one word is free
Host write to program memory or wide       Discarded while the core runs, sets REFUSED
table
Packet arriving during a reset of either   host_in_ready stays low until both sides of
domain                                     the FIFOs are cleared and both resets ended
Packet cut by a core reset                 The rest of it is discarded up to its last
                                           word. A cut reply is closed by ABORT
System SRAM response with nothing          Dropped, counted in STRAY_RESPONSES
outstanding
Sample with the FIFO full                  Dropped, sets SAMPLE_OVERFLOW. A read in the
                                           same cycle goes first
ACS write to the survivor row that         The write goes first. Traceback reads the row
traceback reads in the same cycle          one cycle later and sees the new decisions
Host and core write one register           The core's write stays
=========================================  ==============================================
