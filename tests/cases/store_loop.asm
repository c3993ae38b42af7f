; ------------------------------------------------------------------
; store_loop.asm     long store loop over X memory
; ------------------------------------------------------------------
; Every X word is loaded with 0xC0DE0000 + address. The loop then stores
; 0x51000000 + 0x100 * address into each word once, from address 0 up, at one
; word every two cycles (about 2,070 cycles in all). After a core reset in the
; middle of the run each word must hold either its old or its new value.

        .ramp   X, 0, 1024, 0xC0DE0000, 1

        LI      R1, 0x51000000
        AREG    P0, 0
        AREG    L0, 0
        LOOP    4, block_end
        LOOP    256, word_end
        ST      R1, X:P0+
word_end:
        ADD     R1, R1, 0x100
block_end:
        NOP
        HALT

        .check  X, 0, 1024
