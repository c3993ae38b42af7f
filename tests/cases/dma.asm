; ------------------------------------------------------------------
; dma.asm     block transfers between system SRAM and X or Y
; ------------------------------------------------------------------
; Five transfers, each started with DMA_CONTROL and polled on DMA_BUSY until
; done: 64 words from system SRAM 0x010 to Y 0x040, then (after the core adds
; 0x01010101 to each and stores them to X 0x100) 64 words from X 0x100 to
; system SRAM 0x180, one word each way at the ends of the memories, and 300
; words from system SRAM 0x000 to X 0x200. DMA_CONTROL reads 0 after each.

        .ramp   SRAM, 0x000, 0x180, 0x50000000, 0x00010001
        .ramp   SRAM, 0x180, 0x80, 0xEEEE0000, 1
        .x      0x000, 0x0BADCAFE
        .y      0x3FF, 0x12345678

        AREG    L0, 0
        AREG    P0, 0x100
        AREG.1  L0, 0
        AREG.1  P0, 0x040
        AREG    L1, 0
        AREG    P1, 0x3F0

; ------------------------------------------------------------------
; System SRAM to Y, 64 words
; ------------------------------------------------------------------

        LDI     R1, 0x010
        LDI     R2, 0x440
        LI      R3, 0x8000003F
        BRL     transfer

; ------------------------------------------------------------------
; Y plus a constant into X, then X to system SRAM
; ------------------------------------------------------------------

        LI      R4, 0x01010101
        LOOP    64, add_end
        LD.1    R5, Y:P0+
        ADD     R5, R5, R4
add_end:
        ST      R5, X:P0+

        LDI     R1, 0x180
        LDI     R2, 0x100
        LI      R3, 0x8001003F
        BRL     transfer

; ------------------------------------------------------------------
; Single words at the ends of the memories
; ------------------------------------------------------------------

        LDI     R1, 0x17F
        LDI     R2, 0x7FF
        LI      R3, 0x80000000
        BRL     transfer

        LDI     R1, 0x1FF
        LDI     R2, 0x000
        LI      R3, 0x80010000
        BRL     transfer

; ------------------------------------------------------------------
; System SRAM to X, 300 words
; ------------------------------------------------------------------

        LDI     R1, 0x000
        LDI     R2, 0x200
        LI      R3, 0x8000012B
        BRL     transfer
        HALT

; ------------------------------------------------------------------
; Transfer: R1 system address, R2 local address, R3 control
; ------------------------------------------------------------------

transfer:
        MOVS    DMA_SYSTEM, R1
        MOVS    DMA_LOCAL, R2
        MOVS    DMA_CONTROL, R3
dma_wait:
        MOVS    R6, STATUS
        AND     R6, R6, 0x40
        CMPNE   F1, R6, 0
        ?F1 BR  dma_wait
        MOVS    R6, DMA_CONTROL
        ST      R6, X:P1+
        JR      R15

        .check  Y, 0x040, 64
        .check  Y, 0x3FF, 1
        .check  X, 0x100, 64
        .check  X, 0x200, 300
        .check  X, 0x3F0, 5
        .check  R, 0, 1
