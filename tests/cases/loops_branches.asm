; ------------------------------------------------------------------
; loops_branches.asm     loop stack limits, calls and branches
; ------------------------------------------------------------------
; Counters of every loop body and branch target are stored to X from results
; upward. The fifth nested LOOP is not entered, runs its body once and sets
; LOOP_OVERFLOW, which stays set to the end of the run (STATUS is read back).

        .equ    results, 0x100

        AREG    L1, 0
        AREG    P1, results

; ------------------------------------------------------------------
; Four nested levels and a fifth
; ------------------------------------------------------------------

        LDI     R1, 0
        LDI     R2, 0
        LDI     R3, 0
        LDI     R4, 0
        LDI     R5, 0
        LOOP    3, level1_end
        LOOP    4, level2_end
        LOOP    5, level3_end
        LOOP    2, level4_end
        ADD     R1, R1, 1
        LOOP    7, level5_end
        ADD     R5, R5, 1
level5_end:
        ADD     R5, R5, 0x100
level4_end:
        ADD     R1, R1, 0x10
level3_end:
        ADD     R2, R2, 1
level2_end:
        ADD     R3, R3, 1
level1_end:
        ADD     R4, R4, 1
        ST      R1, X:P1+
        ST      R2, X:P1+
        ST      R3, X:P1+
        ST      R4, X:P1+
        ST      R5, X:P1+
        MOVS    R6, STATUS
        ST      R6, X:P1+

; ------------------------------------------------------------------
; One pass, 1023 passes of one instruction, register count
; ------------------------------------------------------------------

        LDI     R6, 0
        LOOP    1, one_pass_end
        ADD     R6, R6, 1
one_pass_end:
        ADD     R6, R6, 0x10
        ST      R6, X:P1+

        LDI     R7, 0
        LOOP    1023, single_end
single_end:
        ADD     R7, R7, 1
        ST      R7, X:P1+

        LDI     R7, 0
        LOOP    1, single_once
single_once:
        ADD     R7, R7, 5
        ST      R7, X:P1+

        LDI     R8, 37
        LDI     R9, 0
        LOOPR   R8, register_end
register_end:
        ADD     R9, R9, 3
        ST      R9, X:P1+

; ------------------------------------------------------------------
; Branch out of an inner loop, then LPOP
; ------------------------------------------------------------------

        LDI     R10, 0
        LOOP    3, exit_end
        LDI     R13, 0
        LOOP    10, inner_exit_end
        ADD     R10, R10, 1
        ADD     R13, R13, 1
        CMPEQ   F1, R13, 4
        ?F1 BR  exit_target
inner_exit_end:
        NOP
exit_target:
        LPOP
exit_end:
        ADD     R10, R10, 0x100
        ST      R10, X:P1+

; ------------------------------------------------------------------
; Calls and returns
; ------------------------------------------------------------------

        LDI     R11, 0
        BRL     call_outer
call_return:
        ADD     R11, R11, 0x10
        ST      R11, X:P1+
        ST      R14, X:P1+

        LDI     R12, 0
        LOOP    5, call_loop_end
        BRL     call_count
call_loop_end:
        ADD     R12, R12, 0x10
        ST      R12, X:P1+

; ------------------------------------------------------------------
; Branch back into the body one instruction before the end
; ------------------------------------------------------------------
; The branch is taken when the middle counter is 1 modulo 4. A taken pass does
; not reach the end address, so it does not count.

        LDI     R1, 0
        LDI     R2, 0
        LDI     R3, 0
        LOOP    8, back_end
        ADD     R1, R1, 1
back_target:
        ADD     R2, R2, 1
        AND     R9, R2, 3
        CMPEQ   F2, R9, 1
        ?F2 BR  back_target
back_end:
        ADD     R3, R3, 1
        ST      R1, X:P1+
        ST      R2, X:P1+
        ST      R3, X:P1+

; ------------------------------------------------------------------
; Taken branch at the end address
; ------------------------------------------------------------------
; Taken once, on the second pass, so the body runs 5 times for 4 passes.

        LDI     R1, 0
        LDI     R13, 0
        LOOP    4, end_branch
end_top:
        ADD     R1, R1, 1
        ADD     R13, R13, 1
        CMPEQ   F3, R13, 2
end_branch:
        ?F3 BR  end_top
        ST      R1, X:P1+

; ------------------------------------------------------------------
; Unconditional and never-taken branches
; ------------------------------------------------------------------

        LDI     R1, 0x77
        BR      skip
        LDI     R1, 0x88
skip:
        ?!F0 BR wrong
        ST      R1, X:P1+
        ST      R15, X:P1+
        HALT

wrong:
        LI      R1, 0xBADBAD
        ST      R1, X:P1+
        HALT

; ------------------------------------------------------------------
; Subroutines
; ------------------------------------------------------------------

call_outer:
        ADD     R11, R11, 1
        MOV     R14, R15
        BRL     call_inner
        MOV     R15, R14
        JR      R15

call_inner:
        ADD     R11, R11, 0x100
        JR      R15

call_count:
        ADD     R12, R12, 1
        JR      R15

        .check  X, results, 20
        .check  R, 0, 1
