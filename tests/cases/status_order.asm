; ------------------------------------------------------------------
; status_order.asm     LOOP_OVERFLOW in program order with MOVS
; ------------------------------------------------------------------
; Inside four nested loops of one pass, each fifth LOOP sets LOOP_OVERFLOW.
; A MOVS of STATUS reads and writes in E2, behind the stage in which the
; LOOP finds the stack full, so the sequences below place reads and clears
; of bit 11 zero, one and two instructions ahead of a fifth LOOP, and ahead
; of a wide word whose two loads stall on one bank. An older read must not
; see the flag (0x001, RUNNING reads 1 from the core), an older clear must
; not remove it, and every younger read sees it (0x801). The last clear is
; followed by no other, so the host reads the flag after the HALT.
;
;   Y word    Sequence                                    Reads
;   900       read, LOOP                                  0x001
;   901       read after that LOOP                        0x801
;   902       read, NOP, LOOP                             0x001
;   903       read, NOP, NOP, LOOP                        0x001
;   904       read, stalled wide word, LOOP               0x001
;   905       stalled wide word, read, LOOP               0x001
;   906       read as the body of a fifth LOOP            0x801
;   907       clear, NOP, LOOP, then read                 0x801
;   908       clear, NOP, NOP, LOOP, then read            0x801
;   909       clear, stalled wide word, LOOP, then read   0x801
;   910       stalled wide word, clear, LOOP, then read   0x801
;   911       clear, LOOP, then read                      0x801

        .equ    results, 900
        .equ    conflict_words, 0x010

        .x      conflict_words, 0x00001111, 0x00002222, 0x00003333

        AREG    L0, 0
        AREG    P0, results
        AREG    P4, conflict_words
        AREG.1  P4, conflict_words + 2
        LDI     R1, 0x800

        LOOP    1, nest_end4
        LOOP    1, nest_end3
        LOOP    1, nest_end2
        LOOP    1, nest_end1
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

; ------------------------------------------------------------------
; Reads ahead of a fifth LOOP
; ------------------------------------------------------------------

        MOVS    R3, STATUS
        LOOP    1, fifth_read
fifth_read:
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        ST      R3, Y:P0+
        MOVS    R4, STATUS
        ST      R4, Y:P0+
        MOVS    STATUS, R1

        MOVS    R3, STATUS
        NOP
        LOOP    1, fifth_read_nop
fifth_read_nop:
        NOP
        ST      R3, Y:P0+
        MOVS    STATUS, R1

        MOVS    R3, STATUS
        NOP
        NOP
        LOOP    1, fifth_read_two_nops
fifth_read_two_nops:
        NOP
        ST      R3, Y:P0+
        MOVS    STATUS, R1

        MOVS    R3, STATUS
        { LD R7, X:P4 | LD.1 R8, X:P4 }
        LOOP    1, fifth_read_stall
fifth_read_stall:
        NOP
        ST      R3, Y:P0+
        MOVS    STATUS, R1

        { LD R7, X:P4 | LD.1 R8, X:P4 }
        MOVS    R3, STATUS
        LOOP    1, fifth_stall_read
fifth_stall_read:
        NOP
        ST      R3, Y:P0+

; ------------------------------------------------------------------
; Read as the body of a fifth LOOP
; ------------------------------------------------------------------

        MOVS    STATUS, R1
        LOOP    1, fifth_body_read
fifth_body_read:
        MOVS    R3, STATUS
        ST      R3, Y:P0+

; ------------------------------------------------------------------
; Clears ahead of a fifth LOOP
; ------------------------------------------------------------------

        MOVS    STATUS, R1
        NOP
        LOOP    1, fifth_clear_nop
fifth_clear_nop:
        NOP
        MOVS    R3, STATUS
        ST      R3, Y:P0+

        MOVS    STATUS, R1
        NOP
        NOP
        LOOP    1, fifth_clear_two_nops
fifth_clear_two_nops:
        NOP
        MOVS    R3, STATUS
        ST      R3, Y:P0+

        MOVS    STATUS, R1
        { LD R7, X:P4 | LD.1 R8, X:P4 }
        LOOP    1, fifth_clear_stall
fifth_clear_stall:
        NOP
        MOVS    R3, STATUS
        ST      R3, Y:P0+

        { LD R7, X:P4 | LD.1 R8, X:P4 }
        MOVS    STATUS, R1
        LOOP    1, fifth_stall_clear
fifth_stall_clear:
        NOP
        MOVS    R3, STATUS
        ST      R3, Y:P0+

        MOVS    STATUS, R1
        LOOP    1, fifth_clear
fifth_clear:
        NOP
        MOVS    R3, STATUS
        ST      R3, Y:P0+

nest_end1:
        NOP
nest_end2:
        NOP
nest_end3:
        NOP
nest_end4:
        NOP
        NOP
        NOP
        NOP
        HALT

        .check  Y, results, 12
        .check  R, 0, 1
