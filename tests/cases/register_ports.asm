; ------------------------------------------------------------------
; register_ports.asm     register write ports, ALU lane 1, accumulator carries
; ------------------------------------------------------------------
; ALU lane 1. Every register function runs in both lanes of one wide word
; over the 16 operand pairs of address_alu (a from X, b from Y). Lane 1 takes
; (a, b) and lane 0 takes (b, a), and the unary functions take a in lane 1 and
; b in lane 0. Lane 0 results go to X and lane 1 results to Y from
; lane_results up, 16 words per function. The six compares then run in lane 1
; alone, one word per pair in X with bit i set when the i-th compare (EQ, NE,
; LT, LE, GT, GE) holds. Both operand pointers wrap modulo 16.
;
; Write ports. Sixteen wide words each write six registers at once, one from
; each slot (load unit 0, load unit 1, ALU lane 0, ALU lane 1, MAC lane 0, MAC
; lane 1), and the six registers are stored right after. Word i writes
; R(i) to R(i+5), modulo 16, from sources R(i+6) to R(i+13), so over the
; sixteen words every slot writes every register once, and every write
; changes its register. A loop of eight NOPs stands between each word and
; its stores, so the stores read the register file and not a bypass.
;
; Accumulator carries. Each of 68 accumulator values from X meets the product
; of the two halves of a word from Y in both MAC lanes, once as MAC and once
; as MSU in each lane. The accumulators hold ones from bit g upwards and the
; products are 2^g, so a carry runs from every bit g to the top, then the
; accumulators hold 2^g alone, so the carry stops at once, and eight random
; triples follow. Lane 0 results go to X and lane 1 results to Y.
;
; Quiet registers. At the end all sixteen registers are set by LI, left alone
; for a while and stored, so a lane that goes on writing after its last
; operation shows up as a changed word.

        .equ    operand_a, 0x000
        .equ    operand_b, 0x000
        .equ    port_loads, 0x010
        .equ    lane_results, 0x040
        .equ    port_results, 0x200
        .equ    quiet_results, 0x240
        .equ    carry_accumulators, 0x260
        .equ    carry_operands, 0x260
        .equ    carry_results, 0x2B0
        .equ    carry_count, 68

        .x      operand_a, 0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF
        .x      operand_a + 4, 0x80000000, 0x80000000, 0x7FFFFFFF, 0x80000000
        .x      operand_a + 8, 0x00008000, 0x12345678, 0xFFFF7FFF, 0x40000000
        .x      operand_a + 12, 0xC0000000, 0x00000003, 0x7FFF8000, 0x87654321
        .y      operand_b, 0x00000000, 0xFFFFFFFF, 0x00000001, 0x00000001
        .y      operand_b + 4, 0xFFFFFFFF, 0x00000001, 0x80000000, 0x7FFFFFFF
        .y      operand_b + 8, 0x0000001F, 0x00000020, 0x0000003F, 0x00000021
        .y      operand_b + 12, 0x00000004, 0x00000040, 0xFFFFFFE0, 0x87654321
        .rand   X, port_loads, 16, 0x51F15EED
        .rand   Y, port_loads, 16, 0x0DDBA11
        .x      carry_accumulators, 0xFFFFFFFE, 0xFFFFFFFC, 0xFFFFFFF8, 0xFFFFFFF0
        .x      carry_accumulators + 4, 0xFFFFFFE0, 0xFFFFFFC0, 0xFFFFFF80, 0xFFFFFF00
        .x      carry_accumulators + 8, 0xFFFFFE00, 0xFFFFFC00, 0xFFFFF800, 0xFFFFF000
        .x      carry_accumulators + 12, 0xFFFFE000, 0xFFFFC000, 0xFFFF8000, 0xFFFF0000
        .x      carry_accumulators + 16, 0xFFFE0000, 0xFFFC0000, 0xFFF80000, 0xFFF00000
        .x      carry_accumulators + 20, 0xFFE00000, 0xFFC00000, 0xFF800000, 0xFF000000
        .x      carry_accumulators + 24, 0xFE000000, 0xFC000000, 0xF8000000, 0xF0000000
        .x      carry_accumulators + 28, 0xE0000000, 0xC0000000, 0x00000002, 0x00000004
        .x      carry_accumulators + 32, 0x00000008, 0x00000010, 0x00000020, 0x00000040
        .x      carry_accumulators + 36, 0x00000080, 0x00000100, 0x00000200, 0x00000400
        .x      carry_accumulators + 40, 0x00000800, 0x00001000, 0x00002000, 0x00004000
        .x      carry_accumulators + 44, 0x00008000, 0x00010000, 0x00020000, 0x00040000
        .x      carry_accumulators + 48, 0x00080000, 0x00100000, 0x00200000, 0x00400000
        .x      carry_accumulators + 52, 0x00800000, 0x01000000, 0x02000000, 0x04000000
        .x      carry_accumulators + 56, 0x08000000, 0x10000000, 0x20000000, 0x40000000
        .x      carry_accumulators + 60, 0xD491A870, 0x3A6E5998, 0xBAF0E455, 0xB8CDEB12
        .x      carry_accumulators + 64, 0xACBE4B9E, 0x580FF562, 0x4C746C19, 0x89D22001
        .y      carry_operands, 0x00010001, 0x00020001, 0x00040001, 0x00080001
        .y      carry_operands + 4, 0x00100001, 0x00200001, 0x00400001, 0x00800001
        .y      carry_operands + 8, 0x01000001, 0x02000001, 0x04000001, 0x08000001
        .y      carry_operands + 12, 0x10000001, 0x20000001, 0x40000001, 0x40000002
        .y      carry_operands + 16, 0x40000004, 0x40000008, 0x40000010, 0x40000020
        .y      carry_operands + 20, 0x40000040, 0x40000080, 0x40000100, 0x40000200
        .y      carry_operands + 24, 0x40000400, 0x40000800, 0x40001000, 0x40002000
        .y      carry_operands + 28, 0x40004000, 0x8000C000, 0x00010001, 0x00020001
        .y      carry_operands + 32, 0x00040001, 0x00080001, 0x00100001, 0x00200001
        .y      carry_operands + 36, 0x00400001, 0x00800001, 0x01000001, 0x02000001
        .y      carry_operands + 40, 0x04000001, 0x08000001, 0x10000001, 0x20000001
        .y      carry_operands + 44, 0x40000001, 0x40000002, 0x40000004, 0x40000008
        .y      carry_operands + 48, 0x40000010, 0x40000020, 0x40000040, 0x40000080
        .y      carry_operands + 52, 0x40000100, 0x40000200, 0x40000400, 0x40000800
        .y      carry_operands + 56, 0x40001000, 0x40002000, 0x40004000, 0x8000C000
        .y      carry_operands + 60, 0xD264CF5F, 0xDAF907F6, 0x6938FA68, 0xB05A9165
        .y      carry_operands + 64, 0xDC7A9678, 0x72DF2053, 0xFF12B0A2, 0x779EBBE8

        AREG    L0, 0x4010
        AREG.1  L0, 0x4010
        AREG    L1, 0
        AREG.1  L1, 0
        AREG    P0, operand_a
        AREG.1  P0, operand_b
        AREG    P1, lane_results
        AREG.1  P1, lane_results

; ------------------------------------------------------------------
; Register functions in both ALU lanes
; ------------------------------------------------------------------

        LOOP    16, lane_mov_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { MOV R3, R2 | MOV.1 R4, R1 }
lane_mov_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_add_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { ADD R3, R2, R1 | ADD.1 R4, R1, R2 }
lane_add_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_sub_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SUB R3, R2, R1 | SUB.1 R4, R1, R2 }
lane_sub_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_adds_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { ADDS R3, R2, R1 | ADDS.1 R4, R1, R2 }
lane_adds_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_subs_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SUBS R3, R2, R1 | SUBS.1 R4, R1, R2 }
lane_subs_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_and_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { AND R3, R2, R1 | AND.1 R4, R1, R2 }
lane_and_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_or_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { OR R3, R2, R1 | OR.1 R4, R1, R2 }
lane_or_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_xor_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { XOR R3, R2, R1 | XOR.1 R4, R1, R2 }
lane_xor_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_shl_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SHL R3, R2, R1 | SHL.1 R4, R1, R2 }
lane_shl_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_shr_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SHR R3, R2, R1 | SHR.1 R4, R1, R2 }
lane_shr_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_asr_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { ASR R3, R2, R1 | ASR.1 R4, R1, R2 }
lane_asr_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_shls_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SHLS R3, R2, R1 | SHLS.1 R4, R1, R2 }
lane_shls_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_norm_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { NORM R3, R2 | NORM.1 R4, R1 }
lane_norm_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_rnd_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { RND R3, R2 | RND.1 R4, R1 }
lane_rnd_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_sat16_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { SAT16 R3, R2 | SAT16.1 R4, R1 }
lane_sat16_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_abs_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { ABS R3, R2 | ABS.1 R4, R1 }
lane_abs_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_neg_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { NEG R3, R2 | NEG.1 R4, R1 }
lane_neg_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_exth_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { EXTH R3, R2 | EXTH.1 R4, R1 }
lane_exth_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_extl_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { EXTL R3, R2 | EXTL.1 R4, R1 }
lane_extl_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_pack_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { PACK R3, R2, R1 | PACK.1 R4, R1, R2 }
lane_pack_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_min_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { MIN R3, R2, R1 | MIN.1 R4, R1, R2 }
lane_min_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

        LOOP    16, lane_max_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        { MAX R3, R2, R1 | MAX.1 R4, R1, R2 }
lane_max_end:
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

; ------------------------------------------------------------------
; Compares in ALU lane 1
; ------------------------------------------------------------------

        LOOP    16, lane_compare_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        LDI     R3, 0
        { CMPEQ.1 F1, R1, R2 }
        { CMPNE.1 F2, R1, R2 }
        { CMPLT.1 F3, R1, R2 }
        { CMPLE.1 F4, R1, R2 }
        { CMPGT.1 F5, R1, R2 }
        { CMPGE.1 F6, R1, R2 }
        ?F1 OR  R3, R3, 1
        ?F2 OR  R3, R3, 2
        ?F3 OR  R3, R3, 4
        ?F4 OR  R3, R3, 8
        ?F5 OR  R3, R3, 16
        ?F6 OR  R3, R3, 32
lane_compare_end:
        ST      R3, X:P1+

; ------------------------------------------------------------------
; Every slot writes every register
; ------------------------------------------------------------------

        AREG    L0, 0
        AREG.1  L0, 0
        AREG    P0, port_loads
        AREG.1  P0, port_loads
        AREG    P1, port_results
        AREG.1  P1, port_results
        LI      R0, 0x3C1A5E07
        LI      R1, 0x91B2C3D4
        LI      R2, 0x0F1E2D3C
        LI      R3, 0xE5D4C3B2
        LI      R4, 0x6A5B4C3D
        LI      R5, 0x81726354
        LI      R6, 0x2B3C4D5E
        LI      R7, 0xF0E1D2C3
        LI      R8, 0x4455AA66
        LI      R9, 0xB7C8D9EA
        LI      R10, 0x13579BDF
        LI      R11, 0xECA86420
        LI      R12, 0x7E6D5C4B
        LI      R13, 0x8899AABB
        LI      R14, 0x5A6B7C8D
        LI      R15, 0xC0DEFACE

        { LD R0, X:P0+ | LD.1 R1, Y:P0+ | XOR R2, R6, R7 | AND.1 R3, R8, R9 | MPY R4, R10.l, R11.h | MSU.1 R5, R12.h, R13.l }
        LOOP    8, port_gap0_end
port_gap0_end:
        NOP
        { ST R0, X:P1+ | ST.1 R1, Y:P1+ }
        { ST R2, X:P1+ | ST.1 R3, Y:P1+ }
        { ST R4, X:P1+ | ST.1 R5, Y:P1+ }
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ | ADD R3, R7, R8 | ADDS.1 R4, R9, R10 | MAC R5, R11.l, R12.h | MACR.1 R6, R13.h, R14.l }
        LOOP    8, port_gap1_end
port_gap1_end:
        NOP
        { ST R1, X:P1+ | ST.1 R2, Y:P1+ }
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }
        { ST R5, X:P1+ | ST.1 R6, Y:P1+ }
        { LD R2, X:P0+ | LD.1 R3, Y:P0+ | SUB R4, R8, R9 | SUBS.1 R5, R10, R11 | MSU R6, R12.l, R13.h | MPY.1 R7, R14.h, R15.l }
        LOOP    8, port_gap2_end
port_gap2_end:
        NOP
        { ST R2, X:P1+ | ST.1 R3, Y:P1+ }
        { ST R4, X:P1+ | ST.1 R5, Y:P1+ }
        { ST R6, X:P1+ | ST.1 R7, Y:P1+ }
        { LD R3, X:P0+ | LD.1 R4, Y:P0+ | OR R5, R9, R10 | MAX.1 R6, R11, R12 | MACR R7, R13.l, R14.h | MAC.1 R8, R15.h, R0.l }
        LOOP    8, port_gap3_end
port_gap3_end:
        NOP
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }
        { ST R5, X:P1+ | ST.1 R6, Y:P1+ }
        { ST R7, X:P1+ | ST.1 R8, Y:P1+ }
        { LD R4, X:P0+ | LD.1 R5, Y:P0+ | XOR R6, R10, R11 | AND.1 R7, R12, R13 | MPY R8, R14.l, R15.h | MSU.1 R9, R0.h, R1.l }
        LOOP    8, port_gap4_end
port_gap4_end:
        NOP
        { ST R4, X:P1+ | ST.1 R5, Y:P1+ }
        { ST R6, X:P1+ | ST.1 R7, Y:P1+ }
        { ST R8, X:P1+ | ST.1 R9, Y:P1+ }
        { LD R5, X:P0+ | LD.1 R6, Y:P0+ | ADD R7, R11, R12 | ADDS.1 R8, R13, R14 | MAC R9, R15.l, R0.h | MACR.1 R10, R1.h, R2.l }
        LOOP    8, port_gap5_end
port_gap5_end:
        NOP
        { ST R5, X:P1+ | ST.1 R6, Y:P1+ }
        { ST R7, X:P1+ | ST.1 R8, Y:P1+ }
        { ST R9, X:P1+ | ST.1 R10, Y:P1+ }
        { LD R6, X:P0+ | LD.1 R7, Y:P0+ | SUB R8, R12, R13 | SUBS.1 R9, R14, R15 | MSU R10, R0.l, R1.h | MPY.1 R11, R2.h, R3.l }
        LOOP    8, port_gap6_end
port_gap6_end:
        NOP
        { ST R6, X:P1+ | ST.1 R7, Y:P1+ }
        { ST R8, X:P1+ | ST.1 R9, Y:P1+ }
        { ST R10, X:P1+ | ST.1 R11, Y:P1+ }
        { LD R7, X:P0+ | LD.1 R8, Y:P0+ | OR R9, R13, R14 | MAX.1 R10, R15, R0 | MACR R11, R1.l, R2.h | MAC.1 R12, R3.h, R4.l }
        LOOP    8, port_gap7_end
port_gap7_end:
        NOP
        { ST R7, X:P1+ | ST.1 R8, Y:P1+ }
        { ST R9, X:P1+ | ST.1 R10, Y:P1+ }
        { ST R11, X:P1+ | ST.1 R12, Y:P1+ }
        { LD R8, X:P0+ | LD.1 R9, Y:P0+ | XOR R10, R14, R15 | AND.1 R11, R0, R1 | MPY R12, R2.l, R3.h | MSU.1 R13, R4.h, R5.l }
        LOOP    8, port_gap8_end
port_gap8_end:
        NOP
        { ST R8, X:P1+ | ST.1 R9, Y:P1+ }
        { ST R10, X:P1+ | ST.1 R11, Y:P1+ }
        { ST R12, X:P1+ | ST.1 R13, Y:P1+ }
        { LD R9, X:P0+ | LD.1 R10, Y:P0+ | ADD R11, R15, R0 | ADDS.1 R12, R1, R2 | MAC R13, R3.l, R4.h | MACR.1 R14, R5.h, R6.l }
        LOOP    8, port_gap9_end
port_gap9_end:
        NOP
        { ST R9, X:P1+ | ST.1 R10, Y:P1+ }
        { ST R11, X:P1+ | ST.1 R12, Y:P1+ }
        { ST R13, X:P1+ | ST.1 R14, Y:P1+ }
        { LD R10, X:P0+ | LD.1 R11, Y:P0+ | SUB R12, R0, R1 | SUBS.1 R13, R2, R3 | MSU R14, R4.l, R5.h | MPY.1 R15, R6.h, R7.l }
        LOOP    8, port_gap10_end
port_gap10_end:
        NOP
        { ST R10, X:P1+ | ST.1 R11, Y:P1+ }
        { ST R12, X:P1+ | ST.1 R13, Y:P1+ }
        { ST R14, X:P1+ | ST.1 R15, Y:P1+ }
        { LD R11, X:P0+ | LD.1 R12, Y:P0+ | OR R13, R1, R2 | MAX.1 R14, R3, R4 | MACR R15, R5.l, R6.h | MAC.1 R0, R7.h, R8.l }
        LOOP    8, port_gap11_end
port_gap11_end:
        NOP
        { ST R11, X:P1+ | ST.1 R12, Y:P1+ }
        { ST R13, X:P1+ | ST.1 R14, Y:P1+ }
        { ST R15, X:P1+ | ST.1 R0, Y:P1+ }
        { LD R12, X:P0+ | LD.1 R13, Y:P0+ | XOR R14, R2, R3 | AND.1 R15, R4, R5 | MPY R0, R6.l, R7.h | MSU.1 R1, R8.h, R9.l }
        LOOP    8, port_gap12_end
port_gap12_end:
        NOP
        { ST R12, X:P1+ | ST.1 R13, Y:P1+ }
        { ST R14, X:P1+ | ST.1 R15, Y:P1+ }
        { ST R0, X:P1+ | ST.1 R1, Y:P1+ }
        { LD R13, X:P0+ | LD.1 R14, Y:P0+ | ADD R15, R3, R4 | ADDS.1 R0, R5, R6 | MAC R1, R7.l, R8.h | MACR.1 R2, R9.h, R10.l }
        LOOP    8, port_gap13_end
port_gap13_end:
        NOP
        { ST R13, X:P1+ | ST.1 R14, Y:P1+ }
        { ST R15, X:P1+ | ST.1 R0, Y:P1+ }
        { ST R1, X:P1+ | ST.1 R2, Y:P1+ }
        { LD R14, X:P0+ | LD.1 R15, Y:P0+ | SUB R0, R4, R5 | SUBS.1 R1, R6, R7 | MSU R2, R8.l, R9.h | MPY.1 R3, R10.h, R11.l }
        LOOP    8, port_gap14_end
port_gap14_end:
        NOP
        { ST R14, X:P1+ | ST.1 R15, Y:P1+ }
        { ST R0, X:P1+ | ST.1 R1, Y:P1+ }
        { ST R2, X:P1+ | ST.1 R3, Y:P1+ }
        { LD R15, X:P0+ | LD.1 R0, Y:P0+ | OR R1, R5, R6 | MAX.1 R2, R7, R8 | MACR R3, R9.l, R10.h | MAC.1 R4, R11.h, R12.l }
        LOOP    8, port_gap15_end
port_gap15_end:
        NOP
        { ST R15, X:P1+ | ST.1 R0, Y:P1+ }
        { ST R1, X:P1+ | ST.1 R2, Y:P1+ }
        { ST R3, X:P1+ | ST.1 R4, Y:P1+ }

; ------------------------------------------------------------------
; Carry chains of the accumulate adders
; ------------------------------------------------------------------

        AREG    P0, carry_accumulators
        AREG.1  P0, carry_operands
        AREG    P1, carry_results
        AREG.1  P1, carry_results
        LOOP    carry_count, carry_mac_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        MOV     R3, R1
        { MAC R1, R2.h, R2.l | MSU.1 R3, R2.h, R2.l }
carry_mac_end:
        { ST R1, X:P1+ | ST.1 R3, Y:P1+ }

        AREG    P0, carry_accumulators
        AREG.1  P0, carry_operands
        LOOP    carry_count, carry_msu_end
        { LD R1, X:P0+ | LD.1 R2, Y:P0+ }
        MOV     R3, R1
        { MSU R1, R2.h, R2.l | MAC.1 R3, R2.h, R2.l }
carry_msu_end:
        { ST R1, X:P1+ | ST.1 R3, Y:P1+ }

; ------------------------------------------------------------------
; Registers left alone after the lanes' last operations
; ------------------------------------------------------------------

        AREG    P1, quiet_results
        AREG.1  P1, quiet_results
        LI      R0, 0x10203040
        LI      R1, 0x11213141
        LI      R2, 0x12223242
        LI      R3, 0x13233343
        LI      R4, 0x14243444
        LI      R5, 0x15253545
        LI      R6, 0x16263646
        LI      R7, 0x17273747
        LI      R8, 0x18283848
        LI      R9, 0x19293949
        LI      R10, 0x1A2A3A4A
        LI      R11, 0x1B2B3B4B
        LI      R12, 0x1C2C3C4C
        LI      R13, 0x1D2D3D4D
        LI      R14, 0x1E2E3E4E
        LI      R15, 0x1F2F3F4F
        LOOP    16, quiet_end
quiet_end:
        NOP
        { ST R0, X:P1+ | ST.1 R1, Y:P1+ }
        { ST R2, X:P1+ | ST.1 R3, Y:P1+ }
        { ST R4, X:P1+ | ST.1 R5, Y:P1+ }
        { ST R6, X:P1+ | ST.1 R7, Y:P1+ }
        { ST R8, X:P1+ | ST.1 R9, Y:P1+ }
        { ST R10, X:P1+ | ST.1 R11, Y:P1+ }
        { ST R12, X:P1+ | ST.1 R13, Y:P1+ }
        { ST R14, X:P1+ | ST.1 R15, Y:P1+ }
        HALT

        .check  X, lane_results, 368
        .check  Y, lane_results, 352
        .check  X, port_results, 48
        .check  Y, port_results, 48
        .check  X, quiet_results, 8
        .check  Y, quiet_results, 8
        .check  X, carry_results, 2 * carry_count
        .check  Y, carry_results, 2 * carry_count
