; ------------------------------------------------------------------
; samples_events.asm     sample FIFO, event outputs and STATUS
; ------------------------------------------------------------------
; The testbench feeds exactly the 16 samples below on dfe_* before START. The core
; reads SAMPLE_COUNT between samples, pops all 16, and then reads the empty
; FIFO once, which returns 0 and sets SAMPLE_UNDERFLOW. STATUS is read before
; and after that bit is cleared with a write of 1 (RUNNING reads 1 from the
; core). The events are set, cleared and pulsed with EVT and written through
; EVENTS, and each EVENTS value is stored. At the end evt_out holds 0b1010.
;
; Pulses seen on evt_out: bit 2 once while bits 1:0 are set, then bit 3 once
; while only bit 1 is set.

        .dfe    0x00010002, 0x7FFF8000, 0x80007FFF, 0xFFFFFFFF
        .dfe    0x12345678, 0x9ABCDEF0, 0x00000000, 0x55AA55AA
        .dfe    0xAA55AA55, 0x01000100, 0xFF00FF00, 0x0F0F0F0F
        .dfe    0x13579BDF, 0x2468ACE0, 0x7FFFFFFF, 0x80000000

        .equ    results, 0x080

        AREG    L0, 0
        AREG    P0, results

; ------------------------------------------------------------------
; Samples
; ------------------------------------------------------------------

        MOVS    R1, STATUS
        ST      R1, X:P0+
        MOVS    R1, SAMPLE_COUNT
        ST      R1, X:P0+
        LOOP    16, sample_end
        MOVS    R1, SAMPLE
        ST      R1, X:P0+
        MOVS    R1, SAMPLE_COUNT
sample_end:
        ST      R1, X:P0+
        MOVS    R1, SAMPLE
        ST      R1, X:P0+
        MOVS    R1, SAMPLE_COUNT
        ST      R1, X:P0+
        MOVS    R1, STATUS
        ST      R1, X:P0+
        LDI     R2, 0x004
        MOVS    STATUS, R2
        MOVS    R1, STATUS
        ST      R1, X:P0+

; ------------------------------------------------------------------
; Events
; ------------------------------------------------------------------

        LDI     R2, 0
        MOVS    EVENTS, R2
        EVT     SET, 0x3
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        EVT     PULSE, 0x4
        EVT     CLEAR, 0x1
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        EVT     PULSE, 0x8
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        EVT     SET, 0xF
        EVT     CLEAR, 0x6
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        LDI     R2, 0x3
        MOVS    EVENTS, R2
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        LDI     R2, 0x1A
        MOVS    EVENTS, R2
        MOVS    R1, EVENTS
        ST      R1, X:P0+
        HALT

        .check  X, results, 44
        .check  R, 0, 1
        .check  R, 3, 1
        .check  R, 7, 1
