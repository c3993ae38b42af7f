; ------------------------------------------------------------------
; acs_saturation.asm     branch metric saturation and wrapped metrics
; ------------------------------------------------------------------
; Directed steps. With all path metrics at 0, four steps of zero metrics are
; followed by one step whose soft value u is +20,000 (then -20,000 after a
; restart). The label table gives c0 = 0 below state 8 and c0 = 1 from state
; 8, so the two predecessors of every state see metrics of +u and -u. Both
; saturate to 2,047, and the lower predecessor wins for even states when u is
; positive (decision word 0xAAAA) and for odd states when it is negative
; (0x5555). Unsaturated metrics would differ by 40,000 and wrap. A traceback
; of 5 steps from each state s reads the decision of state s at the last step
; as bit 0, and bits 4:0 of TB_WORD0 are stored for s = 0 to 15.
;
; Random decodes. 256 code-mode steps of full-scale random words with a random
; label table, then 64 equalizer-mode steps of full-scale samples against
; full-scale random expected values, each with a traceback. The model checks
; that 16-bit wrapped path metrics take the same decisions as unwrapped ones.

        .equ    random_words, 0x000
        .equ    results, 0x200
        .equ    label_directed, 0x000
        .equ    label_random, 0x010
        .equ    expected_random, 0x020

        .y      label_directed, 0x00000, 0x10000, 0x20000, 0x30000, 0x40000, 0x50000, 0x60000, 0x70000
        .y      label_directed + 8, 0x80002, 0x90002, 0xA0002, 0xB0002, 0xC0002, 0xD0002, 0xE0002, 0xF0002
        .y      label_random, 0x00002, 0x10001, 0x20003, 0x30000, 0x40001, 0x50001, 0x60002, 0x70003
        .y      label_random + 8, 0x80000, 0x90002, 0xA0003, 0xB0001, 0xC0000, 0xD0000, 0xE0003, 0xF0002
        .rand   Y, expected_random, 16, 0x1234567
        .rand   X, random_words, 320, 0x2468ACE

        AREG    L0, 0
        AREG    L1, 0
        AREG.1  L0, 0
        AREG    P1, results
        LDI     R0, 0

; ------------------------------------------------------------------
; Directed steps of plus and minus 20,000
; ------------------------------------------------------------------

        AREG.1  P0, label_directed
        LOOP    16, directed_table_end
        LD.1    R1, Y:P0+
directed_table_end:
        MOVS    ACS_TABLE, R1

        LI      R9, 0x4E200000
        BRL     directed_step
        LI      R9, 0xB1E00000
        BRL     directed_step

; ------------------------------------------------------------------
; Full-scale random code-mode decode
; ------------------------------------------------------------------

        AREG.1  P0, label_random
        LOOP    16, random_table_end
        LD.1    R1, Y:P0+
random_table_end:
        MOVS    ACS_TABLE, R1

        LDI     R1, 2
        MOVS    ACS_CONTROL, R1
        AREG    P0, random_words
        LOOP    256, random_feed_end
        { LD R2, X:P0+ | ACSIN R2 }
        NOP
        NOP
random_feed_end:
        NOP
        LI      R1, 0x00050100
        MOVS    TRACEBACK, R1
        BRL     acs_wait
        MOVS    R1, TB_WORD0
        ST      R1, X:P1+
        MOVS    R1, TB_WORD1
        ST      R1, X:P1+
        MOVS    R1, TB_WORD2
        ST      R1, X:P1+
        MOVS    R1, TB_WORD3
        ST      R1, X:P1+
        MOVS    R1, TB_WORD4
        ST      R1, X:P1+
        MOVS    R1, TB_WORD5
        ST      R1, X:P1+
        MOVS    R1, TB_WORD6
        ST      R1, X:P1+
        MOVS    R1, TB_WORD7
        ST      R1, X:P1+
        MOVS    R1, ACS_CONTROL
        ST      R1, X:P1+

; ------------------------------------------------------------------
; Full-scale random equalizer-mode decode
; ------------------------------------------------------------------

        AREG.1  P0, expected_random
        LDI     R4, 16
        LOOP    16, expected_end
        LD.1    R2, Y:P0+
        PACK    R3, R4, R2
        MOVS    ACS_TABLE, R3
expected_end:
        ADD     R4, R4, 1

        LDI     R1, 3
        MOVS    ACS_CONTROL, R1
        LOOP    64, equalizer_feed_end
        { LD R2, X:P0+ | ACSIN R2 }
        NOP
        NOP
equalizer_feed_end:
        NOP
        LI      R1, 0x00090040
        MOVS    TRACEBACK, R1
        BRL     acs_wait
        MOVS    R1, TB_WORD0
        ST      R1, X:P1+
        MOVS    R1, TB_WORD1
        ST      R1, X:P1+
        MOVS    R1, ACS_CONTROL
        ST      R1, X:P1+
        HALT

; ------------------------------------------------------------------
; One directed step after four zero steps, R9 the step word
; ------------------------------------------------------------------

directed_step:
        MOV     R14, R15
        LDI     R1, 6
        MOVS    ACS_CONTROL, R1
        ACSIN   R0
        NOP
        ACSIN   R0
        NOP
        ACSIN   R0
        NOP
        ACSIN   R0
        NOP
        ACSIN   R9
        LI      R10, 0x00000005
        LI      R11, 0x00010000
        LOOP    16, state_end
        MOVS    TRACEBACK, R10
        BRL     acs_wait
        MOVS    R1, TB_WORD0
        AND     R1, R1, 0x1F
        ST      R1, X:P1+
state_end:
        ADD     R10, R10, R11
        MOV     R15, R14
        JR      R15

acs_wait:
        MOVS    R1, STATUS
        AND     R1, R1, 0x180
        CMPNE   F1, R1, 0
        ?F1 BR  acs_wait
        JR      R15

        .check  X, results, 44
        .check  R, 0, 1
        .check  R, 8, 1
