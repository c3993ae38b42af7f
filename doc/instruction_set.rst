.. ------------------------------------------------------------------
.. instruction_set.rst     downham-dsp instruction set and encoding
.. ------------------------------------------------------------------

==========================================
downham-dsp instruction set
==========================================

The core issues one 32-bit instruction per cycle from program memory. Most
instructions are scalar and execute in one unit. The WIDE instruction indexes
the 256-entry wide-instruction table, whose 128-bit word issues two MAC, two
ALU/shift and two address operations together. Software sees sequential
execution: a scoreboard holds an instruction until every value it uses is
ready, so no delay slot or hazard is visible. Only cycle counts depend on the
pipeline.

1 Machine state
===============

The state that software sees is listed in the following table.

================  =================================================================
State             Contents
================  =================================================================
R0 to R15         General registers, 32 bits, shared by both lanes
F0 to F7          Predicate flags. F0 reads 1 and ignores writes
Unit 0, unit 1    Address units, each with P0 to P7 (pointers, 10 bits), M0 to M7
                  (modifiers, 10 bits, two's complement) and L0 to L7 (mode and
                  length, 16 bits)
Loop stack        Four levels of start address, end address and pass count
PC                10 bits
ACS               Path metrics, step count, label and expected-value tables
================  =================================================================

Data words are addressed in X or Y memory by 10-bit word addresses.
Fractional values are 16-bit (Q15) and 32-bit (Q31) two's complement.

2 Formats
=========

2.1 Scalar word
---------------

Every instruction word has a predicate in bits 31:28 and an opcode in bits
27:24.

======  =========  ================================================
Bits    Field      Meaning
======  =========  ================================================
31      invert     1 executes when the flag is 0
30:28   flag       Predicate flag F0 to F7
27:24   opcode     Table 2.2
23:0    operands   By opcode
======  =========  ================================================

A predicate of 0000 (F0, not inverted) always executes. An instruction whose
predicate is false does nothing, in every slot. LOOP, LPOP, HALT and EVT are
never predicated and must carry predicate 0000.

2.2 Opcodes
-----------

The opcodes are listed in the following table. Slot layouts are in section
2.4.

======  =======  ==============================================================
Code    Name     Operands
======  =======  ==============================================================
0x0     CTRL     Bits 23:20 select the control operation (section 2.3)
0x1     WIDE     Bits 7:0 wide-table index
0x2     ALU      Bits 17:0 ALU slot, executed by ALU lane 0
0x3     ALUI     Bits 23:18 function, 17:14 Rd (Fd in 16:14), 13:10 Ra, 9:0
                 signed immediate that replaces Rb
0x4     LDI      Bits 23:20 Rd, 15:0 immediate. Rd = sign-extended immediate
0x5     LDIH     Bits 23:20 Rd, 15:0 immediate. Rd[31:16] = immediate,
                 Rd[15:0] kept
0x6     MAC      Bits 16:0 MAC slot, executed by MAC lane 0
0x7     MEM      Bit 14 address unit, bits 13:0 address slot
0x8     AREG     Bit 23 unit, 22:21 register kind (0 P, 1 M, 2 L), 20:18 index,
                 17 source (0 immediate in 15:0, 1 register Rs in 3:0)
0x9     MOVS     Bit 23 direction (0 Rd = special, 1 special = Rs), 22:16
                 special register, 15:12 Rd or Rs
======  =======  ==============================================================

Opcodes 0xA to 0xF are reserved and execute as NOP.

2.3 Control operations
----------------------

The control operations are listed in the following table.

=====  =======  ===============================================================
Sub    Name     Operation
=====  =======  ===============================================================
0      NOP      Nothing
1      HALT     Stop fetching. Older instructions complete
2      BR       PC = bits 9:0
3      JR       PC = Rs[9:0], Rs in bits 19:16
4      LOOP     Push a loop of bits 19:10 passes (1 to 1023) whose body runs
                from the next instruction to the end address in bits 9:0
5      LOOPR    As LOOP, with the pass count in Rs[9:0], Rs in bits 19:16
6      LPOP     Pop the innermost loop level
7      BRL      R15 = address of the next instruction, PC = bits 9:0
8      EVT      Bits 5:4 mode (0 set, 1 clear, 2 pulse), bits 3:0 mask.
                Acts in E2, like a special-register write
=====  =======  ===============================================================

Sub-operations 9 to 15 execute as NOP.

2.4 Slots
---------

The ALU slot is 18 bits.

======  ========  ===========================
Bits    Field     Meaning
======  ========  ===========================
17:12   function  Table 3.1
11:8    Rd        Destination, or Fd in 10:8
7:4     Ra        First source
3:0     Rb        Second source
======  ========  ===========================

An ALU slot of all zeros does nothing, in an ALU instruction as in a wide
word.

The MAC slot is 17 bits.

======  ========  ======================================================
Bits    Field     Meaning
======  ========  ======================================================
16:14   op        0 none, 1 MPY, 2 MAC, 3 MSU, 4 MACR, 5 to 7 none
13:10   Rd        Accumulator register
9:6     Ra        First operand register
5       Ha        Half of Ra (0 bits 15:0, 1 bits 31:16)
4:1     Rb        Second operand register
0       Hb        Half of Rb
======  ========  ======================================================

The address slot is 14 bits.

======  =========  =======================================================
Bits    Field      Meaning
======  =========  =======================================================
13:12   op         0 none, 1 load word, 2 store word, 3 store half
11      memory     0 X, 1 Y
10:8    pointer    P0 to P7 of the slot's own unit
7:6     modify     0 none, 1 +1, 2 -1, 3 +M of the same index
5:2     R          Load destination or store source
1       half       Store half: 0 writes bits 15:0, 1 bits 31:16 of the
                   word, from R[15:0]
0       --         0
======  =========  =======================================================

2.5 Wide word
-------------

A wide-table entry is 128 bits, laid out as in the following table.

=======  =========================
Bits     Slot
=======  =========================
127:111  MAC lane 0
110:94   MAC lane 1
93:76    ALU lane 0
75:58    ALU lane 1
57:44    Address unit 0
43:30    Address unit 1
29:0     Reserved, 0
=======  =========================

3 Operations
============

3.1 ALU functions
-----------------

The ALU functions are listed in the following table. Saturating operations
follow the standard speech-codec basic operations of the same names.
Shift counts are Rb[5:0] taken as unsigned for SHL, SHR and ASR, and as
signed for SHLS (a negative count shifts right arithmetically).

=====  =======  ===========================================================
Code   Name     Result
=====  =======  ===========================================================
0      MOV      Rd = Ra
1      ADD      Rd = Ra + Rb, modulo 2^32
2      SUB      Rd = Ra - Rb, modulo 2^32
3      ADDS     Rd = L_add(Ra, Rb)
4      SUBS     Rd = L_sub(Ra, Rb)
5      AND      Rd = Ra & Rb
6      OR       Rd = Ra | Rb
7      XOR      Rd = Ra ^ Rb
8      SHL      Rd = Ra << count, 0 beyond 31
9      SHR      Rd = Ra >> count, logical, 0 beyond 31
10     ASR      Rd = Ra >> count, arithmetic, sign beyond 31
11     SHLS     Rd = L_shl(Ra, count)
12     NORM     Rd = norm_l(Ra)
13     RND      Rd = sign-extended round(Ra)
14     SAT16    Rd = sign-extended saturate(Ra) to 16 bits
15     ABS      Rd = L_abs(Ra)
16     NEG      Rd = L_negate(Ra)
17     EXTH     Rd = sign-extended Ra[31:16]
18     EXTL     Rd = sign-extended Ra[15:0]
19     PACK     Rd = {Ra[15:0], Rb[15:0]}
20     MIN      Rd = signed minimum of Ra and Rb
21     MAX      Rd = signed maximum of Ra and Rb
24     CMPEQ    Fd = (Ra == Rb)
25     CMPNE    Fd = (Ra != Rb)
26     CMPLT    Fd = (Ra < Rb), signed
27     CMPLE    Fd = (Ra <= Rb), signed
28     CMPGT    Fd = (Ra > Rb), signed
29     CMPGE    Fd = (Ra >= Rb), signed
30     ACSIN    Queue Ra as the input word of one ACS step (section 5)
=====  =======  ===========================================================

Other codes write nothing. In ALUI the immediate is sign-extended to 32 bits
and takes the place of Rb.

3.2 MAC operations
------------------

a and b are the selected 16-bit halves of Ra and Rb.

=====  ====  ===================================================
Code   Name  Result
=====  ====  ===================================================
1      MPY   Rd = L_mult(a, b)
2      MAC   Rd = L_mac(Rd, a, b)
3      MSU   Rd = L_msu(Rd, a, b)
4      MACR  Rd = sign-extended round(L_mac(Rd, a, b))
=====  ====  ===================================================

3.3 Memory operations and address modes
---------------------------------------

A load or store uses the pointer's value as the address and then updates the
pointer by the modify field. How the update is made depends on the pointer's
L register.

=========  =======================================================================
L[15:14]   Update of P by the step d (+1, -1 or M)
=========  =======================================================================
0          Linear: P = (P + d) modulo 1024
1          Modulo: with n = L[9:0] (2 to 1023) and the base B = P with its low k
           bits cleared, where 2^k is the smallest power of two not below n:
           P = P + d, then P - n if that is B + n or more, or P + n if it is
           below B. d must lie within plus or minus n
2          Bit-reversed: the low L[3:0] bits of P (at most 10) are incremented
           by the same bits of d with the carry running from the most
           significant of them towards bit 0, and the upper bits are kept. With
           d = M = 2^(n-1), an n-bit field steps through FFT order
3          As 0
=========  =======================================================================

A store word writes all 32 bits of the word. A store half writes one half.
AREG writes P, M or L from a sign-extended 16-bit immediate or a register,
truncated to the register's width.

4 Order within an instruction, loops and branches
=================================================

4.1 Slots of one wide instruction
---------------------------------

The slots of one instruction act in this order:

1. Both address slots access memory. Unit 0 goes first, so when both store
   to one word, unit 1's data stays. Loads write their destinations.
2. The ALU and MAC slots read their sources. They see the values loaded in
   step 1 of the same instruction.
3. The ALU slots write their results and queue their ACSIN words, lane 1
   last.
4. The MAC slots write their accumulators, lane 1 last. A MAC reads its
   accumulator Rd after step 3.

Store data is the register's value before the instruction, so a store does
not see a load of the same instruction.

A register written by more than one slot of one instruction therefore keeps
the value of the last step above. A pointer used by an address slot and
written by an AREG can't meet in one instruction, because AREG is scalar.

4.2 Loops
---------

LOOP pushes a level whose body runs from the instruction after the LOOP to
the end address, inclusive. Each time the instruction at the innermost
level's end address completes, with its predicate true or false, the pass
count falls by one and fetch returns to the start address. When the last
pass completes, the level is popped and fetch goes on after the end address.
Only the innermost level's end address is compared, so nested loops must end
at different addresses. A fifth nested LOOP is not entered: its body runs
once, and LOOP_OVERFLOW is set. A body of one instruction is allowed. A
LOOPR whose count reads 0 runs its body once. LOOP, LOOPR and LPOP must not
stand at a loop's end address.

4.3 Branches
------------

A taken branch goes to its target, and no younger instruction executes. A
branch does not change the loop stack, except that a taken branch at a
loop's end address does not count as a completed pass. A branch out of a
loop must be followed by LPOP at its target to drop the loop's level.

4.4 Cycle counts
----------------

An instruction issues in one cycle unless the scoreboard holds it in D3 or a
bank conflict stalls the execute stages for one cycle. The return from a
loop's end address to its start costs no cycle. A taken branch, LOOP, LOOPR,
LPOP and HALT act in D3 and restart the fetch, so the four cycles after each
of them issue nothing. A LOOPR whose predicate is false restarts nothing,
and a bank-conflict stall within those four cycles adds its cycle to them.

The scoreboard holds an instruction, whatever its own predicate, while a
register or flag that it uses has an older write that can't reach it yet.
The hold applies to the whole instruction, all of its slots. Operands are
read in B, where ALU results come from the ALU result register in E3 and MAC
results from the MAC result register in E5. Store data and the register
source of AREG are read in D3 with the same two bypasses. JR and LOOPR read
their register in D3 from the register file alone. A flag is written one
cycle after the compare's E2 stage.

The following table gives the earliest issue of a user, counted in cycles
from the issue of the instruction that writes the register or flag. A user
that reaches D3 sooner is held until then, so a user right behind its
producer is held for one cycle less than the table gives, and 1 means that
it is never held.

=====================================  ====  ===  ===  =======
Use                                    Load  ALU  MAC  Compare
=====================================  ====  ===  ===  =======
Operand of an ALU or MAC slot           1     2    4    ..
Store data, AREG register source        4     5    7    ..
JR and LOOPR register                   4     6    8    ..
Load destination                        1     2    4    ..
ALU destination                         1     1    3    ..
Predicate flag                          ..    ..   ..   6
=====================================  ====  ===  ===  =======

The uses are counted as follows.

- Operands are Ra of every ALU slot, Rb of the ALU functions that take a
  second operand (codes 1 to 11, 19 to 21 and 24 to 29), Ra and Rb of every
  MAC slot whose op is 1 to 4, Rd of LDIH, which keeps its lower half, and
  Rs of a MOVS that writes a special register. ALUI takes Rb from its
  immediate, and LDI, BRL and a MOVS that reads a special register use no
  source.
- The ALU destination is Rd of an ALU slot or ALUI whose function writes a
  register (codes 0 to 21), and of LDI, LDIH, BRL (R15) and a MOVS that
  reads a special register.
- The load column covers the loads of the address slots. The ALU column
  covers every register write of an ALU lane, the forms of the item above
  included. The compare column covers the ALU functions that write a flag.
- A MAC's accumulator is read in E4 and never holds the MAC.
- F0 is never written, so an instruction predicated on F0 is never held.

A producer whose predicate is false writes nothing and holds nothing. The
cycles of a bank-conflict stall are not counted, because the scoreboard
stands still with the execute stages.

5 Add-compare-select and traceback
==================================

5.1 Trellis
-----------

The trellis has 16 states. A state holds the last four bits shifted in, the
newest in bit 0. A step with new bit b moves state s to
s' = ((s << 1) | b) & 15, so state s' has the two predecessors
j = s' >> 1 (lower) and j + 8 (upper).

5.2 Branch metrics
------------------

ACSIN queues one 32-bit word for one step, in a queue of 4 words beside the
step in progress. A word that arrives with the queue full is dropped and
sets ACS_OVERRUN. The branch metric m(s, b) of the transition from state s
with bit b is computed as follows and then saturated to plus or minus 2,047.

- Code mode: soft values u = w[31:16] and v = w[15:0], signed. The label
  table gives each state two code bits for b = 0, c0 = LABEL[s][1] and
  c1 = LABEL[s][0], and b = 1 inverts both. m = (c0 ? -u : u) + (c1 ? -v : v).
- Equalizer mode: sample x = w[15:0], signed. d = x - EXPECTED[s], saturated
  to plus or minus 2,047. m = d for b = 0 and -d for b = 1.

5.3 Recursion
-------------

Path metrics are 16-bit and wrap. For each new state s', with lower = PM[j]
+ m(j, b) and upper = PM[j + 8] + m(j + 8, b), the compare forms
lower + ~upper + tie_in modulo 2^16. tie_in is 0. The lower predecessor is
selected when bit 15 of the result is 0, so the larger metric wins and the
upper predecessor wins a tie. The decision bit of s' is 1 when the upper
predecessor is selected. The 16 decision bits of a step form one word, written
to survivor memory row (step mod 256), and the step count rises by one.

5.4 Special registers of the ACS
--------------------------------

The ACS is set up through special registers (section 6).

- ACS_CONTROL write: bit 0 mode (0 code, 1 equalizer), bit 1 start. Start
  clears the step count and ACS_CYCLES and sets PM[0] = 0 and the other
  metrics to -8,192, or all metrics to 0 when bit 2 is also set.
- ACS_CONTROL and ACS_TABLE act at once and do not wait for queued steps,
  so software writes them only while ACS_BUSY is clear.
- ACS_TABLE write: bits 20:16 index, bits 15:0 value. Index 0 to 15 write
  LABEL[index] from bits 1:0, index 16 to 31 write EXPECTED[index - 16].
- TRACEBACK write: bits 8:0 length N (1 to 256), bits 19:16 start state.
  Traceback starts from the last step written, once every queued step is
  done, and reads one row per cycle back through N steps. From state s at
  step t it records bit s & 1 as the decided bit of step t and moves to
  (s >> 1) | (decision << 3). The decided bit of the i-th of the N steps,
  oldest first, is bit i mod 32 of TB_WORD(i / 32). Bits above N read 0.
  A new TRACEBACK write restarts the traceback.

6 Special registers
===================

MOVS reaches the special registers in the following table. Indices not
listed read as zero and ignore writes.

=======  ============  ====  =====================================================
Index    Name          R/W   Contents
=======  ============  ====  =====================================================
0x00     SAMPLE        R     Pops the oldest sample (0 and SAMPLE_UNDERFLOW if empty)
0x01     SAMPLE_COUNT  R     Words in the sample FIFO
0x02     STATUS        R/W   As the host register STATUS, writes of 1 clear
0x03     EVENTS        R/W   evt_out value in bits 3:0
0x08     DMA_SYSTEM    R/W   As DMA_SYSTEM_ADDRESS
0x09     DMA_LOCAL     R/W   As DMA_LOCAL_ADDRESS
0x0A     DMA_CONTROL   R/W   As DMA_CONTROL
0x10     ACS_CONTROL   W     Section 5.4. Reads return ACS_STEPS
0x11     ACS_TABLE     W     Section 5.4. Reads return 0
0x12     TRACEBACK     W     Section 5.4. Reads return 0
0x13     ACS_CYCLES    R     As the host register ACS_CYCLES
0x20-27  TB_WORD0-7    R     Decided bits of the last traceback
=======  ============  ====  =====================================================
