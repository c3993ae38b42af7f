; ------------------------------------------------------------------
; address_alu.asm     ALU functions, address modes and bank conflicts
; ------------------------------------------------------------------
; ALU. Each function runs over 16 operand pairs (a from X, b from Y) chosen at
; the corners of the saturating operations and of the shift counts. Results go
; to X from alu_results up, 16 words per function in the order of the blocks
; below. The compare block stores one word per pair with bit i set when the
; i-th compare (EQ, NE, LT, LE, GT, GE) holds.
;
; Address modes. Each sequence loads 8 words through one pointer from X words
; that hold their own address (0xA0000000 + address), so every loaded word
; names the address used. The words go to Y from mode_results up.
;
; Conflicts. Both units access one bank in one instruction. Unit 0 goes first,
; so a load by unit 1 sees a store by unit 0, and a store by unit 1 is the one
; that stays.

        .equ    operand_a, 0x000
        .equ    alu_results, 0x040
        .equ    conflict_words, 0x280
        .equ    marks, 0x300

        .equ    operand_b, 0x000
        .equ    mode_results, 0x100
        .equ    store_results, 0x200
        .equ    conflict_y, 0x280
        .equ    alu_count, 378
        .equ    mode_count, 223

        .x      operand_a, 0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF
        .x      operand_a + 4, 0x80000000, 0x80000000, 0x7FFFFFFF, 0x80000000
        .x      operand_a + 8, 0x00008000, 0x12345678, 0xFFFF7FFF, 0x40000000
        .x      operand_a + 12, 0xC0000000, 0x00000003, 0x7FFF8000, 0x87654321
        .y      operand_b, 0x00000000, 0xFFFFFFFF, 0x00000001, 0x00000001
        .y      operand_b + 4, 0xFFFFFFFF, 0x00000001, 0x80000000, 0x7FFFFFFF
        .y      operand_b + 8, 0x0000001F, 0x00000020, 0x0000003F, 0x00000021
        .y      operand_b + 12, 0x00000004, 0x00000040, 0xFFFFFFE0, 0x87654321
        .ramp   X, marks, 256, 0xA0000300, 1
        .ramp   X, conflict_words, 32, 0x11110000, 0x00010001
        .ramp   Y, store_results, 32, 0xEEEE0000, 1
        .ramp   Y, conflict_y, 16, 0x22220000, 0x00010001

        AREG    L0, 0
        AREG    L1, 0
        AREG.1  L0, 0
        AREG.1  L1, 0
        AREG    P1, alu_results

; ------------------------------------------------------------------
; ALU functions over the operand table
; ------------------------------------------------------------------

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, add_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        ADD     R3, R1, R2
add_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, sub_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SUB     R3, R1, R2
sub_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, adds_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        ADDS    R3, R1, R2
adds_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, subs_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SUBS    R3, R1, R2
subs_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, and_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        AND     R3, R1, R2
and_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, or_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        OR      R3, R1, R2
or_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, xor_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        XOR     R3, R1, R2
xor_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, shl_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SHL     R3, R1, R2
shl_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, shr_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SHR     R3, R1, R2
shr_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, asr_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        ASR     R3, R1, R2
asr_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, shls_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SHLS    R3, R1, R2
shls_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, pack_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        PACK    R3, R1, R2
pack_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, min_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        MIN     R3, R1, R2
min_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, max_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        MAX     R3, R1, R2
max_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, mov_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        MOV     R3, R1
mov_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, norm_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        NORM    R3, R1
norm_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, rnd_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        RND     R3, R1
rnd_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, sat16_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        SAT16   R3, R1
sat16_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, abs_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        ABS     R3, R1
abs_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, neg_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        NEG     R3, R1
neg_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, exth_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        EXTH    R3, R1
exth_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, extl_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        EXTL    R3, R1
extl_end:
        ST      R3, X:P1+

        AREG    P0, operand_a
        AREG.1  P0, operand_b
        LOOP    16, compare_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        LDI     R3, 0
        CMPEQ   F1, R1, R2
        CMPNE   F2, R1, R2
        CMPLT   F3, R1, R2
        CMPLE   F4, R1, R2
        CMPGT   F5, R1, R2
        CMPGE   F6, R1, R2
        ?F1 OR  R3, R3, 1
        ?F2 OR  R3, R3, 2
        ?F3 OR  R3, R3, 4
        ?F4 OR  R3, R3, 8
        ?F5 OR  R3, R3, 16
        ?F6 OR  R3, R3, 32
compare_end:
        ST      R3, X:P1+

; ------------------------------------------------------------------
; Immediate forms, unused function codes and opcodes
; ------------------------------------------------------------------

        LI      R1, 0x7FFFFE00
        ADD     R3, R1, -512
        ST      R3, X:P1+
        ADDS    R3, R1, 511
        ST      R3, X:P1+
        SUB     R3, R1, 511
        ST      R3, X:P1+
        AND     R3, R1, -16
        ST      R3, X:P1+
        SHLS    R3, R1, -9
        ST      R3, X:P1+
        ASR     R3, R1, 4
        ST      R3, X:P1+
        CMPGT   F7, R1, -512
        LDI     R3, 0
        ?F7 LDI R3, 1
        ST      R3, X:P1+
        LDI     R4, 0x7F00
        LDIH    R4, 0x8001
        ST      R4, X:P1+

        LI      R3, 0x5A5A5A5A
        ALUFN   22, R3, R1, R1
        ALUFN   23, R3, R1, R1
        ALUFN   31, R3, R1, R1
        ALUFN   63, R3, R1, R1
        .word   0x0A3FFFFF
        .word   0x0B000000
        .word   0x0F123456
        .word   0x00900000
        .word   0x00F00000
        ST      R3, X:P1+
        { ADD R3, R1, R4 | SUB R3, R1, R4 }
        ST      R3, X:P1+

; ------------------------------------------------------------------
; Address modes
; ------------------------------------------------------------------

        AREG.1  P1, mode_results

; Linear across the top of memory, up and down, and by M
        AREG    L2, 0x0000
        AREG    P2, 0x3FE
        LOOP    8, mode1_end
        LD      R1, X:P2+
mode1_end:
        ST.1    R1, Y:P1+

        AREG    L2, 0xC000
        AREG    P2, 0x001
        LOOP    8, mode2_end
        LD      R1, X:P2-
mode2_end:
        ST.1    R1, Y:P1+

        AREG    L3, 0x0000
        AREG    P3, marks + 0x10
        AREG    M3, 5
        LOOP    8, mode3_end
        LD      R1, X:P3+M
mode3_end:
        ST.1    R1, Y:P1+

        AREG    L3, 0x0000
        AREG    P3, marks + 0x60
        AREG    M3, -3
        LOOP    8, mode4_end
        LD      R1, X:P3+M
mode4_end:
        ST.1    R1, Y:P1+

        AREG    L4, 0x0000
        AREG    P4, marks + 0x20
        LOOP    2, mode5_end
        LD      R1, X:P4
mode5_end:
        ST.1    R1, Y:P1+

; Modulo lengths 3, 5, 10, 16, 2 and 100
        AREG    L2, 0x4003
        AREG    P2, marks + 0x01
        LOOP    8, mode6_end
        LD      R1, X:P2+
mode6_end:
        ST.1    R1, Y:P1+

        AREG    L2, 0x4003
        AREG    P2, marks + 0x05
        LOOP    8, mode7_end
        LD      R1, X:P2-
mode7_end:
        ST.1    R1, Y:P1+

        AREG    L3, 0x4005
        AREG    P3, marks + 0x12
        LOOP    8, mode8_end
        LD      R1, X:P3-
mode8_end:
        ST.1    R1, Y:P1+

        AREG    L4, 0x400A
        AREG    P4, marks + 0x20
        AREG    M4, 3
        LOOP    8, mode9_end
        LD      R1, X:P4+M
mode9_end:
        ST.1    R1, Y:P1+

        AREG    L4, 0x400A
        AREG    P4, marks + 0x21
        AREG    M4, -4
        LOOP    8, mode10_end
        LD      R1, X:P4+M
mode10_end:
        ST.1    R1, Y:P1+

        AREG    L5, 0x4010
        AREG    P5, marks + 0x3D
        LOOP    8, mode11_end
        LD      R1, X:P5+
mode11_end:
        ST.1    R1, Y:P1+

        AREG    L5, 0x4002
        AREG    P5, marks + 0x40
        LOOP    8, mode12_end
        LD      R1, X:P5+
mode12_end:
        ST.1    R1, Y:P1+

        AREG    L6, 0x4064
        AREG    P6, marks + 0x80
        AREG    M6, 37
        LOOP    10, mode13_end
        LD      R1, X:P6+M
mode13_end:
        ST.1    R1, Y:P1+

        AREG    L6, 0x4064
        AREG    P6, marks + 0xE0
        AREG    M6, -100
        LOOP    3, mode14_end
        LD      R1, X:P6+M
mode14_end:
        ST.1    R1, Y:P1+

; Bit-reversed over 3 and 4 bits, by 1, -1 and M
        AREG    L7, 0x8003
        AREG    P7, marks + 0x40
        LOOP    8, mode15_end
        LD      R1, X:P7+
mode15_end:
        ST.1    R1, Y:P1+

        AREG    L7, 0x8004
        AREG    P7, marks + 0x50
        LOOP    10, mode16_end
        LD      R1, X:P7-
mode16_end:
        ST.1    R1, Y:P1+

        AREG    L7, 0x8004
        AREG    P7, marks + 0x60
        AREG    M7, 2
        LOOP    8, mode17_end
        LD      R1, X:P7+M
mode17_end:
        ST.1    R1, Y:P1+

        AREG    L7, 0x8003
        AREG    P7, marks + 0x75
        AREG    M7, 3
        LOOP    8, mode18_end
        LD      R1, X:P7+M
mode18_end:
        ST.1    R1, Y:P1+

; Unit 1 modulo and bit-reversed
        AREG.1  L5, 0x4007
        AREG.1  P5, marks + 0x90
        LOOP    8, mode19_end
        LD.1    R1, X:P5+
mode19_end:
        ST.1    R1, Y:P1+

        AREG.1  L6, 0x8005
        AREG.1  P6, marks + 0xA0
        LOOP    12, mode20_end
        LD.1    R1, X:P6+
mode20_end:
        ST.1    R1, Y:P1+

        AREG.1  L7, 0xC000
        AREG.1  P7, marks + 0xFE
        LOOP    3, mode21_end
        LD.1    R1, X:P7+
mode21_end:
        ST.1    R1, Y:P1+

; Unit 1 downwards: linear, modulo below the base, bit-reversed
        AREG.1  L2, 0x0000
        AREG.1  P2, 0x001
        LOOP    8, mode22_end
        LD.1    R1, X:P2-
mode22_end:
        ST.1    R1, Y:P1+

        AREG.1  L2, 0x4003
        AREG.1  P2, marks + 0x05
        LOOP    8, mode23_end
        LD.1    R1, X:P2-
mode23_end:
        ST.1    R1, Y:P1+

        AREG.1  L4, 0x400A
        AREG.1  P4, marks + 0x21
        AREG.1  M4, -4
        LOOP    8, mode24_end
        LD.1    R1, X:P4+M
mode24_end:
        ST.1    R1, Y:P1+

        AREG.1  L6, 0x4064
        AREG.1  P6, marks + 0xE0
        AREG.1  M6, -100
        LOOP    3, mode25_end
        LD.1    R1, X:P6+M
mode25_end:
        ST.1    R1, Y:P1+

        AREG.1  L3, 0x4011
        AREG.1  P3, marks + 0xC3
        AREG.1  M3, 7
        LOOP    8, mode26_end
        LD.1    R1, X:P3+M
mode26_end:
        ST.1    R1, Y:P1+

        AREG.1  L7, 0x8004
        AREG.1  P7, marks + 0x50
        LOOP    10, mode27_end
        LD.1    R1, X:P7-
mode27_end:
        ST.1    R1, Y:P1+

        AREG.1  L7, 0x8004
        AREG.1  P7, marks + 0x60
        AREG.1  M7, 2
        LOOP    8, mode28_end
        LD.1    R1, X:P7+M
mode28_end:
        ST.1    R1, Y:P1+

; ------------------------------------------------------------------
; Stores through modulo and bit-reversed pointers
; ------------------------------------------------------------------

        AREG    L2, 0x4003
        AREG    P2, store_results + 0x01
        AREG    L3, 0x8003
        AREG    P3, store_results + 0x10
        LDI     R1, 0x100
        LOOP    8, store_mode_end
        ADD     R1, R1, 1
        ST      R1, Y:P2+
store_mode_end:
        ST      R1, Y:P3+

; ------------------------------------------------------------------
; Half-word stores
; ------------------------------------------------------------------

        AREG    L2, 0
        AREG    P2, conflict_words
        LI      R1, 0xAAAABBBB
        LI      R2, 0xCCCCDDDD
        STL     R1, X:P2+
        STH     R2, X:P2+
        ST.1    R1, Y:P1
        STH.1   R2, Y:P1+
        STH     R1, X:P2
        STL     R2, X:P2+

; ------------------------------------------------------------------
; Both units on one bank
; ------------------------------------------------------------------

        AREG    L3, 0
        AREG.1  L3, 0
        AREG    P3, conflict_words + 4
        AREG.1  P3, conflict_words + 4
        { ST R1, X:P3 | LD.1 R5, X:P3 }
        ST.1    R5, Y:P1+
        AREG    P3, conflict_words + 6
        AREG.1  P3, conflict_words + 6
        { ST R1, X:P3 | ST.1 R2, X:P3 }
        AREG    P3, conflict_words + 8
        AREG.1  P3, conflict_words + 8
        { LD R6, X:P3 | ST.1 R2, X:P3 }
        ST.1    R6, Y:P1+
        AREG    P3, conflict_words + 10
        AREG.1  P3, conflict_words + 10
        { STL R1, X:P3 | STH.1 R2, X:P3 }
        AREG    P3, conflict_words + 12
        AREG.1  P3, conflict_words + 14
        { LD R5, X:P3+ | LD.1 R6, X:P3+ }
        { LD R7, X:P3+ | LD.1 R8, X:P3- }
        ST.1    R5, Y:P1+
        ST.1    R6, Y:P1+
        ST.1    R7, Y:P1+
        ST.1    R8, Y:P1+
        AREG    P3, conflict_words + 16
        AREG.1  P3, conflict_words + 18
        { ST R1, X:P3 | ST.1 R2, X:P3 }
        AREG    P4, conflict_y + 2
        AREG    L4, 0
        AREG.1  P4, conflict_y + 2
        AREG.1  L4, 0
        { ST R2, Y:P4 | LD.1 R5, Y:P4 }
        ST.1    R5, Y:P1+
        AREG    P4, conflict_y + 5
        AREG.1  P4, conflict_y + 7
        { LD R5, Y:P4 | LD.1 R6, Y:P4 }
        ST.1    R5, Y:P1+
        ST.1    R6, Y:P1+
        HALT

        .check  X, alu_results, alu_count
        .check  Y, mode_results, mode_count
        .check  Y, store_results, 32
        .check  X, conflict_words, 32
        .check  Y, conflict_y, 16
