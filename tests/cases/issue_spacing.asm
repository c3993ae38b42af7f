; ------------------------------------------------------------------
; issue_spacing.asm     issue cycles of documented instruction sequences
; ------------------------------------------------------------------
; Each sequence below is framed by EVT PULSE 4 before it and EVT PULSE 8 after
; it, so the testbench sees evt_out[2] rise, then evt_out[3] rise a number of
; cycles later that is fixed by the cycle counts of the instruction set. Every
; register that a sequence reads or writes was last written at least eight
; cycles earlier, so the scoreboard has nothing to hold, and the spacing is
; one cycle for each instruction between the two EVTs plus one. A taken
; branch, LOOP and LPOP add four empty cycles, a loop end costs none, and a
; bank conflict adds one. The conflict stalls every instruction in the
; execute stages, so four NOPs let the first pulse out of them beforehand.
; Two sequences hold a wide word in D3 for exactly one cycle while other
; wide words wait in D2 and D1, once on its predicate and once on a bank
; conflict, so the held word must come from its own copy in D3 and not from
; the wide-table capture registers.
; The last sequence holds a wide store behind the MAC that writes its data,
; and only its completion is checked.
;
;   Sequence                                       Spacing
;   nothing between                                1
;   six scalar operations and an empty wide word   8
;   wide word with a store by unit 1               2
;   wide word with all six slots                   2
;   MAC, then MEM with no operation on each unit   4
;   taken BR                                       6
;   taken BRL                                      6
;   LOOP of three passes over two instructions     12
;   LPOP                                           6
;   four NOPs, then both units on one bank         7
;   two instructions with a false predicate        3
;   wide word held one cycle by its predicate      10
;   wide word held by a bank conflict              11
;   wide store held behind a MAC                   not checked

        .equ    data, 0x000
        .equ    results, 0x100

        .x      data, 0x00010002, 0x7FFF8000, 0x12345678, 0xFFFF0001
        .x      data + 4, 0x00000010, 0x00000011, 0x00000012, 0x00000013

        AREG    L0, 0
        AREG    L1, 0
        AREG    L4, 0
        AREG.1  L2, 0
        AREG.1  L4, 0
        AREG    P0, data
        AREG    P1, results
        AREG    P4, data + 4
        AREG.1  P2, results
        AREG.1  P4, data + 6
        LI      R1, 0x00030005
        LI      R2, 0x7FFF4000
        LI      R3, 0x0BADCAFE
        LDI     R5, 0x55
        LDI     R6, 0x66
        LDI     R7, 0x77
        LDI     R8, 0x88
        LDI     R9, 0x99
        LDI     R10, 0xAA
        LDI     R11, 0xBB
        LDI     R12, 0xCC
        LDI     R13, 0xDD
        CMPNE   F2, R1, R1
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

; ------------------------------------------------------------------
; Straight sequences
; ------------------------------------------------------------------

        EVT     PULSE, 4
        EVT     PULSE, 8
        NOP
        NOP

        EVT     PULSE, 4
        ADD     R5, R1, R2
        LDI     R6, 0x1234
        MAC     R7, R1.l, R2.h
        LD      R8, X:P0+
        ST      R3, X:P1+
        AREG    P3, 5
        { NOP }
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

        EVT     PULSE, 4
        { ST.1 R2, Y:P2+ }
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

        EVT     PULSE, 4
        { LD R9, X:P0+ | ST.1 R3, Y:P2+ | ADD R10, R1, R2 | SUB.1 R11, R2, R1 | MAC R12, R1.l, R1.h | MAC.1 R13, R2.h, R2.l }
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

; MEM words whose address slot has no operation, R field R5
        EVT     PULSE, 4
        MAC     R5, R1.l, R1.l
        .word   0x07000014
        .word   0x07004014
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

; ------------------------------------------------------------------
; Fetch restarts and loops
; ------------------------------------------------------------------

        EVT     PULSE, 4
        BR      branch_target
        LDI     R6, -1
branch_target:
        EVT     PULSE, 8
        NOP
        NOP

        EVT     PULSE, 4
        BRL     call_target
        LDI     R6, -2
call_target:
        EVT     PULSE, 8
        NOP
        NOP

        EVT     PULSE, 4
        LOOP    3, loop_end
        NOP
loop_end:
        NOP
        EVT     PULSE, 8
        NOP
        NOP

        LOOP    2, popped_end
        EVT     PULSE, 4
        LPOP
        EVT     PULSE, 8
popped_end:
        ADD     R6, R6, 0x100
        NOP
        NOP

; ------------------------------------------------------------------
; Bank conflict, false predicates
; ------------------------------------------------------------------

        EVT     PULSE, 4
        NOP
        NOP
        NOP
        NOP
        { LD R7, X:P4 | LD.1 R8, X:P4 }
        EVT     PULSE, 8
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP
        NOP

        EVT     PULSE, 4
        ?F2 ADD R6, R6, 0x1FF
        ?F2 BR  predicate_wrong
        EVT     PULSE, 8
        NOP
        NOP

; ------------------------------------------------------------------
; Wide words held in D3 for one cycle
; ------------------------------------------------------------------

; The predicated word is in D3 five cycles after the compare and issues one
; cycle later, with two more wide words behind it in D2 and D1.
        EVT     PULSE, 4
        CMPEQ   F3, R1, R1
        NOP
        NOP
        NOP
        NOP
        ?F3 { ADD R5, R1, R3 | SUB.1 R6, R3, R1 }
        { XOR R7, R1, R3 | ADD.1 R8, R2, R3 }
        { SUB R9, R2, R3 | XOR.1 R10, R2, R1 }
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
        { ST R9, X:P1+ | ST.1 R10, Y:P2+ }

; The conflict of the two loads stalls the word two behind them while it is
; in D3, with a wide word in D2 and a scalar one in D1.
        EVT     PULSE, 4
        NOP
        NOP
        NOP
        NOP
        { LD R11, X:P4 | LD.1 R12, X:P4 }
        NOP
        { AND R5, R2, R3 | SUB.1 R6, R1, R2 }
        { OR R7, R1, R2 | XOR.1 R8, R3, R3 }
        NOP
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

; ------------------------------------------------------------------
; Wide store held behind the MAC that writes its data
; ------------------------------------------------------------------

        EVT     PULSE, 4
        MAC     R9, R1.l, R1.l
        { ST.1 R9, Y:P2+ }
        EVT     PULSE, 8
        NOP
        NOP

        { ST R5, X:P1+ | ST.1 R6, Y:P2+ }
        { ST R7, X:P1+ | ST.1 R8, Y:P2+ }
        { ST R9, X:P1+ | ST.1 R10, Y:P2+ }
        { ST R11, X:P1+ | ST.1 R12, Y:P2+ }
        { ST R13, X:P1+ | ST.1 R15, Y:P2+ }
        HALT

; Reached only on a wrong branch
predicate_wrong:
        LI      R6, 0xBADBAD
        ST      R6, X:P1+
        HALT

        .check  X, results, 11
        .check  Y, results, 13
