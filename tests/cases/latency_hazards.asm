; ------------------------------------------------------------------
; latency_hazards.asm     results that depend on pipeline latency
; ------------------------------------------------------------------
; Every result is stored to X from results upward, so a hazard that the
; scoreboard misses shows up as a wrong word. The cases are a load feeding a
; MAC and an ALU op in its own instruction, consumers one to five slots after a
; MAC, an ALU op and a load, writes that follow one another to one register,
; and predicated instructions one to five slots after the compare that sets
; their flag, where the flag held the opposite value before the compare.
;
; Latency measurement. Two sequences each pulse evt_out[0] and, two
; instructions later, write EVENTS from a register so that evt_out[1] rises.
; Between them sits one instruction that loads a word and accumulates it
; (R4 = L_mac(0, 1, 1) = 2). In the reference sequence the EVENTS write takes
; an unrelated register that holds 2, in the measured sequence it takes R4.
; The testbench measures the cycles S from the evt_out[0] pulse to the rise of
; evt_out[1] in each. With no hold S is the same in both, and the measured
; sequence is held until the load has reached the accumulator. The MOVS reads
; its register in stage B, three cycles after it leaves D3, and the load's
; address stage follows D3 by one cycle, so the cycles from the load's address
; stage to its accumulator write are S(measured) - S(reference) + 3, which must
; be at most 6. evt_out[1] is cleared after each sequence.

        .equ    data, 0x000
        .equ    results, 0x100
        .equ    result_count, 65

        .x      data, 0x00000001, 0x12345678, 0x7FFF8001, 0x40000000
        .x      data + 4, 0x80000000, 0xFFFF0003, 0x00000105, 0x00000107
        .x      data + 8, 0xCAFE0001, 0x0000000C, load_jump_right, 0x00000000
        .x      data + 12, 0x600DF00D, 0x00000000, 0x00000000, 0x00000000

        AREG    L0, 0
        AREG    L1, 0
        AREG    L2, 0
        AREG.1  L0, 0
        AREG    P1, results
        LI      R2, 0x00030005
        LI      R3, 0x7FFF4000
        LI      R7, 0x01000000
        LDI     R13, 0
        MOVS    EVENTS, R13

; ------------------------------------------------------------------
; Load feeding its own instruction
; ------------------------------------------------------------------

        AREG    P0, data + 2
        LDI     R4, 0x100
        { LD R1, X:P0 | MAC R4, R1.l, R2.l | MPY R5, R1.h, R2.h | ADD R6, R1, R7 }
        ST      R4, X:P1+
        ST      R5, X:P1+
        ST      R6, X:P1+

; ------------------------------------------------------------------
; Consumers after a MAC
; ------------------------------------------------------------------

        LI      R4, 0x00011234
        MAC     R4, R2.l, R3.h
        ADD     R6, R4, R7
        ST      R6, X:P1+
        LI      R4, 0x00021234
        MAC     R4, R2.l, R3.h
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        LI      R4, 0x00031234
        MAC     R4, R2.l, R3.h
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        LI      R4, 0x00041234
        MAC     R4, R2.l, R3.h
        NOP
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        LI      R4, 0x00051234
        MAC     R4, R2.l, R3.h
        NOP
        NOP
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        LI      R4, 0x12360000
        MSU     R4, R2.h, R3.l
        MPY     R5, R4.h, R3.h
        ST      R5, X:P1+
        LI      R4, 0x12380000
        MSU     R4, R2.h, R3.l
        NOP
        MPY     R5, R4.h, R3.h
        ST      R5, X:P1+
        LI      R4, 0x123A0000
        MSU     R4, R2.h, R3.l
        NOP
        NOP
        MPY     R5, R4.h, R3.h
        ST      R5, X:P1+
        LI      R4, 0x123C0000
        MSU     R4, R2.h, R3.l
        NOP
        NOP
        NOP
        MPY     R5, R4.h, R3.h
        ST      R5, X:P1+
        LI      R4, 0x123E0000
        MSU     R4, R2.h, R3.l
        NOP
        NOP
        NOP
        NOP
        MPY     R5, R4.h, R3.h
        ST      R5, X:P1+
        MPY     R4, R2.l, R2.l
        ST      R4, X:P1+
        MACR    R4, R3.h, R3.h
        AREG    P2, R4
        ST      R4, X:P1+

; ------------------------------------------------------------------
; Consumers after an ALU op
; ------------------------------------------------------------------

        LI      R4, 0x00010001
        ADD     R4, R4, R2
        MPY     R5, R4.l, R3.h
        ST      R5, X:P1+
        LI      R4, 0x00020002
        ADD     R4, R4, R2
        NOP
        MPY     R5, R4.l, R3.h
        ST      R5, X:P1+
        LI      R4, 0x00030003
        ADD     R4, R4, R2
        NOP
        NOP
        MPY     R5, R4.l, R3.h
        ST      R5, X:P1+
        LI      R4, 0x00040004
        ADD     R4, R4, R2
        NOP
        NOP
        NOP
        MPY     R5, R4.l, R3.h
        ST      R5, X:P1+
        LI      R4, 0x00050005
        ADD     R4, R4, R2
        NOP
        NOP
        NOP
        NOP
        MPY     R5, R4.l, R3.h
        ST      R5, X:P1+
        LDI     R4, 1
        SHL     R4, R2, R4
        SUB     R6, R4, R7
        ST      R6, X:P1+
        LDI     R4, 2
        SHL     R4, R2, R4
        NOP
        SUB     R6, R4, R7
        ST      R6, X:P1+
        LDI     R4, 3
        SHL     R4, R2, R4
        NOP
        NOP
        SUB     R6, R4, R7
        ST      R6, X:P1+
        LDI     R4, 4
        SHL     R4, R2, R4
        NOP
        NOP
        NOP
        SUB     R6, R4, R7
        ST      R6, X:P1+
        LDI     R4, 5
        SHL     R4, R2, R4
        NOP
        NOP
        NOP
        NOP
        SUB     R6, R4, R7
        ST      R6, X:P1+
        LDI     R4, 3
        ADD     R4, R4, R4
        ST      R4, X:P1+
        LDI     R4, data + 5
        ADD     R4, R4, 1
        AREG    P2, R4
        LD      R6, X:P2
        ST      R6, X:P1+
        LDI     R4, 0
        ADD     R4, R4, 3
        MAC     R4, R2.l, R2.l
        ST      R4, X:P1+

; ------------------------------------------------------------------
; Consumers after a load
; ------------------------------------------------------------------

        AREG    P0, data + 1
        LD      R4, X:P0
        ADD     R6, R4, R7
        ST      R6, X:P1+
        AREG    P0, data + 2
        LD      R4, X:P0
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        AREG    P0, data + 3
        LD      R4, X:P0
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        AREG    P0, data + 4
        LD      R4, X:P0
        NOP
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        AREG    P0, data + 5
        LD      R4, X:P0
        NOP
        NOP
        NOP
        NOP
        ADD     R6, R4, R7
        ST      R6, X:P1+
        AREG    P0, data + 2
        LD      R4, X:P0
        MPY     R5, R4.h, R4.l
        ST      R5, X:P1+
        AREG    P0, data + 3
        LD      R4, X:P0
        NOP
        MPY     R5, R4.h, R4.l
        ST      R5, X:P1+
        AREG    P0, data + 4
        LD      R4, X:P0
        NOP
        NOP
        MPY     R5, R4.h, R4.l
        ST      R5, X:P1+
        AREG    P0, data + 5
        LD      R4, X:P0
        NOP
        NOP
        NOP
        MPY     R5, R4.h, R4.l
        ST      R5, X:P1+
        AREG    P0, data + 6
        LD      R4, X:P0
        NOP
        NOP
        NOP
        NOP
        MPY     R5, R4.h, R4.l
        ST      R5, X:P1+
        AREG    P0, data + 6
        LD      R4, X:P0
        ST      R4, X:P1+
        AREG    P0, data + 9
        LD      R4, X:P0
        AREG    P2, R4
        LD      R6, X:P2
        ST      R6, X:P1+
        AREG    P0, data + 10
        LD      R4, X:P0
        JR      R4
        BR      load_jump_wrong

; ------------------------------------------------------------------
; Writes that follow one another to one register
; ------------------------------------------------------------------

load_jump_right:
        LI      R4, 0x11112222
        AREG    P0, data + 1
        MAC     R4, R3.h, R3.h
        LD      R4, X:P0
        ST      R4, X:P1+
        LI      R4, 0x33334444
        MAC     R4, R3.h, R3.h
        MOV     R4, R2
        ST      R4, X:P1+
        LI      R4, 0x55556666
        MAC     R4, R3.h, R3.h
        LDI     R4, -7
        ST      R4, X:P1+
        AREG    P0, data + 6
        LD      R4, X:P0
        MAC     R4, R2.l, R2.h
        ST      R4, X:P1+
        AREG    P0, data + 3
        ADD     R4, R2, R2
        LD      R4, X:P0
        ST      R4, X:P1+
        AREG    P0, data + 1
        { LD R4, X:P0 | ADD R4, R2, R7 }
        ST      R4, X:P1+
        { LD R4, X:P0 | ADD R4, R2, R7 | MPY R4, R2.l, R2.l }
        ST      R4, X:P1+

; ------------------------------------------------------------------
; Predicates after the compare that sets them
; ------------------------------------------------------------------

        CMPNE   F2, R2, R2
        LDI     R6, 0x100
        CMPEQ   F2, R2, R2
        ?F2 ADD R6, R6, 1
        ?!F2 ADD R6, R6, 0x80
        ST      R6, X:P1+
        CMPNE   F2, R2, R2
        LDI     R6, 0x200
        CMPEQ   F2, R2, R2
        NOP
        ?F2 ADD R6, R6, 2
        ?!F2 ADD R6, R6, 0x80
        ST      R6, X:P1+
        CMPNE   F2, R2, R2
        LDI     R6, 0x300
        CMPEQ   F2, R2, R2
        NOP
        NOP
        ?F2 ADD R6, R6, 3
        ?!F2 ADD R6, R6, 0x80
        ST      R6, X:P1+
        CMPNE   F2, R2, R2
        LDI     R6, 0x400
        CMPEQ   F2, R2, R2
        NOP
        NOP
        NOP
        ?F2 ADD R6, R6, 4
        ?!F2 ADD R6, R6, 0x80
        ST      R6, X:P1+
        CMPNE   F2, R2, R2
        LDI     R6, 0x500
        CMPEQ   F2, R2, R2
        NOP
        NOP
        NOP
        NOP
        ?F2 ADD R6, R6, 5
        ?!F2 ADD R6, R6, 0x80
        ST      R6, X:P1+
        CMPEQ   F3, R2, R2
        LDI     R6, 0x200
        CMPLT   F3, R3, R2
        ?F3 ADD R6, R6, 0x40
        ?!F3 ADD R6, R6, 1
        ST      R6, X:P1+
        CMPEQ   F3, R2, R2
        LDI     R6, 0x400
        CMPLT   F3, R3, R2
        NOP
        ?F3 ADD R6, R6, 0x40
        ?!F3 ADD R6, R6, 2
        ST      R6, X:P1+
        CMPEQ   F3, R2, R2
        LDI     R6, 0x600
        CMPLT   F3, R3, R2
        NOP
        NOP
        ?F3 ADD R6, R6, 0x40
        ?!F3 ADD R6, R6, 3
        ST      R6, X:P1+
        CMPEQ   F3, R2, R2
        LDI     R6, 0x800
        CMPLT   F3, R3, R2
        NOP
        NOP
        NOP
        ?F3 ADD R6, R6, 0x40
        ?!F3 ADD R6, R6, 4
        ST      R6, X:P1+
        CMPEQ   F3, R2, R2
        LDI     R6, 0xA00
        CMPLT   F3, R3, R2
        NOP
        NOP
        NOP
        NOP
        ?F3 ADD R6, R6, 0x40
        ?!F3 ADD R6, R6, 5
        ST      R6, X:P1+
        CMPEQ   F4, R2, R2
        LDI     R6, 0x55
        CMPGT   F4, R2, R3
        ?F4 { ADD R6, R6, R7 | MPY R5, R2.l, R2.l }
        ST      R6, X:P1+
        CMPLE   F4, R2, R3
        ?F4 { ADD R6, R6, R7 | MPY R5, R2.l, R2.l }
        ST      R6, X:P1+
        ST      R5, X:P1+
        CMPGE   F5, R3, R2
        ?F5 BR  predicate_branch_right
        BR      predicate_branch_wrong
predicate_branch_right:
        CMPLT   F5, R3, R2
        ?F5 BR  predicate_branch_wrong
        LDI     R6, 0xC0DE
        ST      R6, X:P1+
        CMPNE   F6, R2, R3
        ?F6 ST  R6, X:P1+
        CMPEQ   F6, R2, R3
        ?F6 ST  R7, X:P1+
        ?!F6 ST R3, X:P1+

; ------------------------------------------------------------------
; Load to accumulator latency, reference then measured
; ------------------------------------------------------------------

        LDI     R9, 2
        LI      R2, 0x00010001
        AREG    P0, data
        LDI     R4, 0
        EVT     PULSE, 1
        { LD R1, X:P0 | MAC R4, R1.l, R2.l }
        MOVS    EVENTS, R9
        MOVS    EVENTS, R13
        ST      R4, X:P1+

        LDI     R4, 0
        EVT     PULSE, 1
        { LD R1, X:P0 | MAC R4, R1.l, R2.l }
        MOVS    EVENTS, R4
        MOVS    EVENTS, R13
        ST      R4, X:P1+
        HALT

; Reached only on a wrong branch
load_jump_wrong:
predicate_branch_wrong:
        LI      R6, 0xBADBAD
        ST      R6, X:P1+
        HALT

        .check  X, results, result_count
        .check  R, 0, 1
        .check  R, 3, 1
