; ------------------------------------------------------------------
; host_read_hold.asm     wide words held in D1 under host table reads
; ------------------------------------------------------------------
; The loop body is two wide words, each predicated on the flag that the
; other sets. Each waits five cycles in D3 for its flag with the loop's wide
; words behind it in D2 and D1, so D1 holds a wide form in every cycle of the
; loop and is held in ten of every twelve. The testbench reads the wide
; table and program memory from the host while the loop runs. Every read
; must be refused, and the results and the cycles between the pulses of
; evt_out[2] and evt_out[3] must be those of a run without the reads.

        .equ    results, 0x100

        AREG    L0, 0
        AREG    L1, 0
        AREG.1  L2, 0
        AREG    P1, results
        AREG.1  P2, results
        LI      R1, 0x00030005
        LI      R2, 0x7FFF4000
        LI      R3, 0x0BADCAFE
        LDI     R5, 0x55
        LDI     R6, 0x66
        LDI     R7, 0x77
        LDI     R8, 0x88
        LDI     R9, 0x99
        LDI     R10, 0xAA
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

; ------------------------------------------------------------------
; Held loop
; ------------------------------------------------------------------

        CMPEQ   F4, R1, R1
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        EVT     PULSE, 4
        LOOP    160, chain_end
        ?F4 { CMPEQ F3, R1, R1 | ADD.1 R6, R6, R3 }
chain_end:
        ?F3 { CMPEQ F4, R2, R2 | SUB.1 R8, R8, R6 }
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        { ST R5, X:P1+ | ST.1 R6, Y:P2+ }
        { ST R7, X:P1+ | ST.1 R8, Y:P2+ }
        HALT

        .check  X, results, 2
        .check  Y, results, 2
