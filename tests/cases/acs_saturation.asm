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
;
; Metric steps. The same directed step compares the metrics of the two
; predecessors of every state. Its four zero steps run in code mode, and an
; ACS_CONTROL write without start then selects the mode of the step itself.
; With labels 1 below state 8 and 0 from state 8 and u = v = 3, the lower
; metric is 0 and the upper 6, so the upper predecessor wins for even states
; and the lower for odd ones (decision word 0x5555). The label pairs (0, 1),
; (3, 2) and (2, 3) follow, the last two with u = -3. In equalizer mode the
; sample is 0x1234 and the expected values put x - EXPECTED at 2,048 against
; 2,046, at 2,046 against 30,000, at -2,048 against -2,046 and at -2,046
; against -28,000, so every step compares a saturated metric with one just
; inside the limit. Each predecessor pair sees the same case, whichever
; butterfly computes it.
;
; Start values. Eight code-mode steps of small random words follow a start
; with PM[0] = 0 and the other metrics at -8,192, then the same steps follow a
; start with all metrics at 0. The words were chosen so that the tracebacks of
; 8 steps from states 0, 5, 10 and 15 change when any one of the fifteen
; states starts at 0 in place of -8,192, and when all of them do. TB_WORD1
; reads 0 after each traceback.

        .equ    random_words, 0x000
        .equ    results, 0x200
        .equ    label_directed, 0x000
        .equ    label_random, 0x010
        .equ    expected_random, 0x020

        .y      label_directed, 0x00000, 0x10000, 0x20000, 0x30000, 0x40000, 0x50000, 0x60000, 0x70000
        .y      label_directed + 8, 0x80002, 0x90002, 0xA0002, 0xB0002, 0xC0002, 0xD0002, 0xE0002, 0xF0002
        .y      label_random, 0x00002, 0x10001, 0x20003, 0x30000, 0x40001, 0x50001, 0x60002, 0x70003
        .y      label_random + 8, 0x80000, 0x90002, 0xA0003, 0xB0001, 0xC0000, 0xD0000, 0xE0003, 0xF0002
        .equ    label_tables, 0x030
        .equ    expected_tables, 0x070
        .equ    start_words, 0x140
        .rand   Y, expected_random, 16, 0x1234567

        .y      label_tables, 0x00001, 0x10001, 0x20001, 0x30001, 0x40001, 0x50001, 0x60001, 0x70001
        .y      label_tables + 8, 0x80000, 0x90000, 0xA0000, 0xB0000, 0xC0000, 0xD0000, 0xE0000, 0xF0000
        .y      label_tables + 16, 0x00000, 0x10000, 0x20000, 0x30000, 0x40000, 0x50000, 0x60000, 0x70000
        .y      label_tables + 24, 0x80001, 0x90001, 0xA0001, 0xB0001, 0xC0001, 0xD0001, 0xE0001, 0xF0001
        .y      label_tables + 32, 0x00003, 0x10003, 0x20003, 0x30003, 0x40003, 0x50003, 0x60003, 0x70003
        .y      label_tables + 40, 0x80002, 0x90002, 0xA0002, 0xB0002, 0xC0002, 0xD0002, 0xE0002, 0xF0002
        .y      label_tables + 48, 0x00002, 0x10002, 0x20002, 0x30002, 0x40002, 0x50002, 0x60002, 0x70002
        .y      label_tables + 56, 0x80003, 0x90003, 0xA0003, 0xB0003, 0xC0003, 0xD0003, 0xE0003, 0xF0003
        .ramp   Y, expected_tables, 8, 0x0A34, 0
        .ramp   Y, expected_tables + 8, 8, 0x0A36, 0
        .ramp   Y, expected_tables + 16, 8, 0x0A36, 0
        .ramp   Y, expected_tables + 24, 8, 0x9D04, 0
        .ramp   Y, expected_tables + 32, 8, 0x1A34, 0
        .ramp   Y, expected_tables + 40, 8, 0x1A32, 0
        .ramp   Y, expected_tables + 48, 8, 0x1A32, 0
        .ramp   Y, expected_tables + 56, 8, 0x7F94, 0
        .x      start_words, 0xF0C60A6B, 0xF4F3F57A, 0x05CC0CC8, 0x06FF0AAA
        .x      start_words + 4, 0x02F3069B, 0xFA31FCE7, 0x0816F801, 0x09D3FCDA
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

        LDI     R8, 0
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

; ------------------------------------------------------------------
; Metric steps in code mode, then in equalizer mode
; ------------------------------------------------------------------

        AREG.1  P0, label_tables
        LDI     R8, 0
        LI      R9, 0x00030003
        BRL     label_step
        BRL     label_step
        LI      R9, 0xFFFD0003
        BRL     label_step
        BRL     label_step

        AREG.1  P0, expected_tables
        LDI     R8, 1
        LI      R9, 0x00001234
        BRL     expected_step
        BRL     expected_step
        BRL     expected_step
        BRL     expected_step

; ------------------------------------------------------------------
; Start values
; ------------------------------------------------------------------

        AREG.1  P0, label_random
        LOOP    16, start_table_end
        LD.1    R1, Y:P0+
start_table_end:
        MOVS    ACS_TABLE, R1

        LDI     R8, 2
        BRL     start_decode
        LDI     R8, 6
        BRL     start_decode
        HALT

; ------------------------------------------------------------------
; Directed step after a table load, R9 the step word
; ------------------------------------------------------------------

label_step:
        MOV     R13, R15
        LOOP    16, label_step_end
        LD.1    R1, Y:P0+
label_step_end:
        MOVS    ACS_TABLE, R1
        BRL     directed_step
        MOV     R15, R13
        JR      R15

expected_step:
        MOV     R13, R15
        LDI     R4, 16
        LOOP    16, expected_step_end
        LD.1    R2, Y:P0+
        PACK    R3, R4, R2
        MOVS    ACS_TABLE, R3
expected_step_end:
        ADD     R4, R4, 1
        BRL     directed_step
        MOV     R15, R13
        JR      R15

; ------------------------------------------------------------------
; Eight steps after a start of ACS_CONTROL = R8, four tracebacks
; ------------------------------------------------------------------

start_decode:
        MOV     R13, R15
        MOVS    ACS_CONTROL, R8
        AREG    P0, start_words
        LOOP    8, start_feed_end
        { LD R2, X:P0+ | ACSIN R2 }
        NOP
        NOP
start_feed_end:
        NOP
        LI      R10, 0x00000008
        LI      R11, 0x00050000
        LOOP    4, start_state_end
        MOVS    TRACEBACK, R10
        BRL     acs_wait
        MOVS    R1, TB_WORD0
        ST      R1, X:P1+
start_state_end:
        ADD     R10, R10, R11
        MOVS    R1, TB_WORD1
        ST      R1, X:P1+
        MOV     R15, R13
        JR      R15

; ------------------------------------------------------------------
; One directed step after four zero steps, R9 the step word and R8 the
; mode of the step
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
        BRL     acs_wait
        MOVS    ACS_CONTROL, R8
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

        .check  X, results, 44 + 128 + 10
        .check  R, 0, 1
        .check  R, 8, 1
