; ------------------------------------------------------------------
; workload.asm     dual-MAC FIR and 256-step Viterbi decode
; ------------------------------------------------------------------
; Filter. A 64-tap FIR computes two outputs per pass. Both lanes get the same
; coefficient, so each lane runs the serial L_mac chain of one output. Samples
; come from X and coefficients from Y, one word each every second cycle, and
; every body instruction issues two MACs. 32 output pairs use random data with
; full-scale runs, then 2 pairs put x = 0x7FFF against h = 0x7FFF, 0x7FFF,
; 0x8001, 0x8001 (rest 0), whose serial chain rounds to 0x8004.
;
; Filter timing. evt_out[0] is pulsed just before each inner LOOP and just after
; it (34 pairs of pulses). The only instruction between the two pulses outside
; the 4-instruction body is the LOOP itself, which restarts the fetch and so
; leaves four empty cycles behind it. The body runs 16 passes (64 cycles, 128
; MACs), so with no stall the pulses are 70 cycles apart (the first EVT, the
; LOOP, four empty cycles and 64 body cycles) and
; fir_macs_per_cycle = 128 / (spacing - 6).
;
; Decoder. 256 noisy soft-value pairs of the rate 1/2 code G0 = 1 + D^3 + D^4,
; G1 = 1 + D + D^3 + D^4 (252 message bits and 4 zero tail bits) go to the ACS
; in code mode, one ACSIN every 4 cycles (the step rate of 2 butterflies).
; Traceback of 256 steps from state 0 then gives the message without error.
; Soft values are +-500 plus Gaussian noise of deviation 330 (32 of the 512
; hard decisions are wrong). The label of state s is (s2^s3, s0^s2^s3).
;
; Decoder timing. evt_out[1] is pulsed just before the feed LOOP and just after
; it. The only instruction between those pulses outside the 4-instruction body
; is the LOOP, so with no stall they are 1030 cycles apart (256 steps of 4
; cycles, the EVT, the LOOP and its four empty cycles). ACS_OVERRUN must stay
; clear (STATUS is read back).

        .equ    samples, 0x000
        .equ    full_scale, 0x040
        .equ    fir_out, 0x080
        .equ    dr8_out, 0x100
        .equ    soft_values, 0x200
        .equ    decoded, 0x300

        .equ    coefficients, 0x000
        .equ    dr8_coefficients, 0x020
        .equ    label_table, 0x040
        .equ    message_bits, 0x080

; ------------------------------------------------------------------
; Filter
; ------------------------------------------------------------------

        AREG    L0, 0
        AREG    L1, 0
        AREG    L2, 0
        AREG    L3, 0
        AREG.1  L0, 0
        AREG.1  L1, 0

        LDI     R8, samples + 32
        LDI     R9, coefficients
        LDI     R10, fir_out
        LDI     R11, 32
        BRL     fir

        LDI     R8, full_scale + 32
        LDI     R9, dr8_coefficients
        LDI     R10, dr8_out
        LDI     R11, 2
        BRL     fir

; ------------------------------------------------------------------
; Decoder
; ------------------------------------------------------------------

        AREG.1  P1, label_table
        LOOP    16, label_end
        LD.1    R1, Y:P1+
label_end:
        MOVS    ACS_TABLE, R1

        LDI     R1, 2
        MOVS    ACS_CONTROL, R1
        AREG    P2, soft_values

        EVT     PULSE, 2
        LOOP    256, feed_end
        { LD R3, X:P2+ | ACSIN R3 }
        NOP
        NOP
feed_end:
        NOP
        EVT     PULSE, 2

        BRL     acs_wait
        LDI     R1, 256
        MOVS    TRACEBACK, R1
        BRL     acs_wait

        AREG    P3, decoded
        MOVS    R1, TB_WORD0
        ST      R1, X:P3+
        MOVS    R1, TB_WORD1
        ST      R1, X:P3+
        MOVS    R1, TB_WORD2
        ST      R1, X:P3+
        MOVS    R1, TB_WORD3
        ST      R1, X:P3+
        MOVS    R1, TB_WORD4
        ST      R1, X:P3+
        MOVS    R1, TB_WORD5
        ST      R1, X:P3+
        MOVS    R1, TB_WORD6
        ST      R1, X:P3+
        MOVS    R1, TB_WORD7
        ST      R1, X:P3+
        MOVS    R1, ACS_CONTROL
        ST      R1, X:P3+
        HALT

; ------------------------------------------------------------------
; Two FIR outputs per pass
; ------------------------------------------------------------------
; R8 word holding the newest two samples of the first pair, R9 coefficients,
; R10 output (raw lane 0, raw lane 1, rounded lane 0, rounded lane 1), R11 pairs

fir:
        AREG    P1, R10
        LOOPR   R11, pair_end
        AREG    P0, R8
        AREG.1  P0, R9
        LDI     R4, 0
        LDI     R5, 0
        LD      R1, X:P0-
        EVT     PULSE, 1
        LOOP    16, tap_end
        { LD.1 R0, Y:P0+ | MAC R4, R0.l, R1.l | MAC.1 R5, R0.l, R1.h }
        { LD R2, X:P0-   | MAC R4, R0.h, R2.h | MAC.1 R5, R0.h, R1.l }
        { LD.1 R0, Y:P0+ | MAC R4, R0.l, R2.l | MAC.1 R5, R0.l, R2.h }
tap_end:
        { LD R1, X:P0-   | MAC R4, R0.h, R1.h | MAC.1 R5, R0.h, R2.l }
        EVT     PULSE, 1
        { RND R6, R4 | RND R7, R5 }
        ST      R4, X:P1+
        ST      R5, X:P1+
        ST      R6, X:P1+
        ST      R7, X:P1+
pair_end:
        ADD     R8, R8, 1
        JR      R15

; ------------------------------------------------------------------
; Wait until the ACS and traceback are idle
; ------------------------------------------------------------------

acs_wait:
        MOVS    R1, STATUS
        AND     R1, R1, 0x180
        CMPNE   F1, R1, 0
        ?F1 BR  acs_wait
        JR      R15

; ------------------------------------------------------------------
; Data
; ------------------------------------------------------------------

        .x      samples + 0, 0x084B4D7B, 0xD83BF423, 0x104A0F76, 0xB643078C, 0xFFC4ED2A, 0xD1AF4A03, 0x1A14BEA8, 0xFE880D8E
        .x      samples + 8, 0xC76D4BEB, 0xD1D1E062, 0xE5D5B9D0, 0xB2B90582, 0xFEA3EE03, 0x1C22FEF4, 0xE7A9186D, 0x11B82838
        .x      samples + 16, 0xF1001B7F, 0x4428C026, 0x10B0F40A, 0x1268F943, 0x7FFF7FFF, 0x7FFF7FFF, 0x7FFF7FFF, 0x7FFF7FFF
        .x      samples + 24, 0x7FFF7FFF, 0x7FFF7FFF, 0x1C22CA47, 0x06A622DA, 0xCFB2C12B, 0x4C52426A, 0xC1D1DFE1, 0x053FFC46
        .x      samples + 32, 0x375CE73C, 0x077DB4A8, 0xB6533CA0, 0xF171EEA8, 0x112E0DE0, 0x1EE938D4, 0x3EFEBD8B, 0xC519D740
        .x      samples + 40, 0xF523F29A, 0x260DB466, 0xD473F5C9, 0xEEEDC80D, 0x0B02025A, 0x80008000, 0x80008000, 0x80008000
        .x      samples + 48, 0xDA55EAAC, 0x1B45301B, 0xE10AE166, 0xC0ABFAD8, 0xBF063FF8, 0x07CD23E2, 0x11EFC420, 0x1C0A10F7
        .x      samples + 56, 0xFB87CAEA, 0x0E4CB28E, 0xDCA9E353, 0x0486E964, 0x1A1DD7A8, 0xC4FD4ABC, 0x4A540AA0, 0x1ECE035F
        .ramp   X, full_scale, 34, 0x7FFF7FFF, 0
        .x      soft_values + 0, 0xFDD9FF22, 0xFC9E0275, 0xFE290364, 0xFB990163, 0x01F600D8, 0xFFC7FFCF, 0x01AAFF6B, 0x00A9FE5D
        .x      soft_values + 8, 0x02990012, 0x011EFEE1, 0x0204FF8F, 0x029DFFAD, 0x00CAFE9E, 0xFC0D017D, 0x019A0169, 0xFCA0FC6A
        .x      soft_values + 16, 0x0248FF08, 0xFE5A00EC, 0x02E6FDA2, 0xFE41024C, 0x0285FB5C, 0xFBDBFE51, 0xFE1E029D, 0x01DAFDF4
        .x      soft_values + 24, 0x0254FEED, 0x008D0114, 0xFDF20235, 0x01C3FE85, 0xFF9401AC, 0xFE8D01E9, 0xFD38FCDC, 0x006302E3
        .x      soft_values + 32, 0x023E0436, 0xFF1CFFBB, 0x00A4FDB9, 0x003EFF20, 0x027BFD6D, 0xFF3000FE, 0x01E30301, 0xFCCFFF84
        .x      soft_values + 40, 0xFFB60387, 0xFF83F9EE, 0x0463009A, 0xFD6FFDB2, 0xFFFBFDE7, 0x02A4FE0E, 0x018E030F, 0x02F3035C
        .x      soft_values + 48, 0xFEE0008E, 0x06170017, 0x017901B4, 0x0289FDF1, 0x0437FD33, 0xFF86FF45, 0x0021FEBB, 0x0149FE7C
        .x      soft_values + 56, 0x01DBFE0C, 0x041CFFFA, 0xFC9C00E7, 0x0288FF49, 0x0490FD9F, 0x0278FD4D, 0xFCE1FE5D, 0xFB0DFF8B
        .x      soft_values + 64, 0x03FBFD58, 0x01DCFE26, 0xFF24FD1B, 0xFDBDFD6D, 0x0397FE3C, 0x0207FFEB, 0xFDE000B3, 0x03A9032F
        .x      soft_values + 72, 0x0096FCD0, 0x0106FDB9, 0x0222FE1D, 0xFE44FF72, 0xFF17FCB8, 0x002A03CA, 0xFCF4FDB9, 0x01EFFCDD
        .x      soft_values + 80, 0x018DFC4F, 0x030602BC, 0xFB0202EB, 0x01E9FBEB, 0xFF1D0290, 0x019602E7, 0xFEECFE6C, 0xFFCE022A
        .x      soft_values + 88, 0x01D30131, 0x01B4FF66, 0xFD6C026A, 0x03700302, 0xFEE4FD63, 0xFEE3FC95, 0xFEB1FEC4, 0x00CEFD22
        .x      soft_values + 96, 0xFCD3FD5B, 0xFD520103, 0xFCA6002A, 0xFC3EFDC7, 0x00A40438, 0x0418FEC0, 0x00FF0254, 0x00DA031D
        .x      soft_values + 104, 0x0235FDDD, 0x026DFEC0, 0xFFD20463, 0xFDE4024A, 0x01A9FBC9, 0xFCED0050, 0x020700BE, 0x040001C0
        .x      soft_values + 112, 0xFC5FFE51, 0x020A03E9, 0xFDF6FDE2, 0xFDD600F8, 0xFE1A03A2, 0xFD9001C8, 0xFF9BFDFB, 0xFE840159
        .x      soft_values + 120, 0xFAB8023E, 0xFEDDFC76, 0xFCCAFD9F, 0xFE3B007F, 0x00D803BA, 0x01CA02BB, 0x0449FD4C, 0x006AFF83
        .x      soft_values + 128, 0xFD5CFC7C, 0xFE35FD71, 0x01B7FCEE, 0x031AFE06, 0xFC6EFC63, 0xFCEFFCE1, 0xFD110280, 0xFE2AFE6C
        .x      soft_values + 136, 0x0345FACF, 0xFD210276, 0xFCD6006B, 0xFD46FF0F, 0x00C2FE3C, 0x0173FEB3, 0xFD3CFEC7, 0x048000E2
        .x      soft_values + 144, 0xFCB5FFBF, 0xFFF7FE97, 0xFDCC0125, 0xFB8C01C4, 0x032900D4, 0xFD0700F9, 0x02D4FD65, 0x014A0442
        .x      soft_values + 152, 0x02DD041B, 0x0302023A, 0x051AFF03, 0xFDFFFD03, 0xFDA40243, 0x016201FB, 0xFED3029B, 0x010100F3
        .x      soft_values + 160, 0xFD9C01EE, 0x0357FF4A, 0x00D1FCF4, 0xFC600429, 0xFC33FE69, 0xFE92FC8C, 0xFC5B0119, 0xFC97FC6D
        .x      soft_values + 168, 0xFC630342, 0xFC36FED4, 0x016B039F, 0x005F0004, 0x04C80012, 0xFF8CFE86, 0x014102F3, 0x00FFFDAD
        .x      soft_values + 176, 0x01470346, 0x01CB0286, 0x01CCFCE0, 0x00C6FEC5, 0x006B00EE, 0x02F2FE1C, 0x03DEFFEE, 0x01F4FEB0
        .x      soft_values + 184, 0x01E3FE18, 0xFEEF0284, 0x01EA0416, 0x014002A8, 0x01B50283, 0x015AFD64, 0x00BB00C1, 0x01480031
        .x      soft_values + 192, 0x02FDFCCC, 0x0023019A, 0xFDA9027B, 0xFD9AFCD6, 0xFF7A00FF, 0x01A8FE4E, 0xFE3003E5, 0x0068FD29
        .x      soft_values + 200, 0x00A70181, 0xFCB9018E, 0xFFA7FE31, 0x031E0324, 0xFF0BFD9B, 0xFE2D0122, 0x0127FE5F, 0x03450255
        .x      soft_values + 208, 0x028103E5, 0x023AFC68, 0x0334FE59, 0x01530089, 0xFE45023A, 0x00A1FEEC, 0xFE2EFF49, 0x024A0220
        .x      soft_values + 216, 0xFEC1FDD3, 0xFF83016A, 0xFD22FAAF, 0x018CFD73, 0x01C3FCC1, 0xFFC9FDE6, 0xFEAEFEF4, 0x01DCFDF0
        .x      soft_values + 224, 0x04300134, 0x01800004, 0xFEA7FF23, 0xFE1D01EC, 0xFEE60222, 0xFBCA0153, 0x035F02EA, 0xFE97FD35
        .x      soft_values + 232, 0xFDF1035D, 0xFD87FC9F, 0xFFD00121, 0x023D0307, 0xFE500371, 0xFF08FC69, 0x02030233, 0xFFE50586
        .x      soft_values + 240, 0xFD97FF11, 0x006D0159, 0xFF05FFBE, 0xFAE3FEFA, 0x00FA025D, 0x02C0FC9E, 0xFDA6FDB5, 0xFEDE0242
        .x      soft_values + 248, 0x0273FFDD, 0x026BFF2E, 0x0218FD9D, 0x02D0FFB6, 0x0308FEA0, 0x0351016A, 0x03B5023C, 0xFE4FFC67

        .y      coefficients + 0, 0xF86F0210, 0xFE09FDF6, 0xFAA0F516, 0xF7ECFE74, 0x0F3C0072, 0x7FFF7FFF, 0xF2A30E77, 0xFF76FA01
        .y      coefficients + 8, 0x03B5F75A, 0x21770C8A, 0xEE6C04DA, 0xF8AAFFB8, 0x10AF153C, 0xFAE70132, 0xF2B9EDAC, 0x0AB58000
        .y      coefficients + 16, 0x00EBFE27, 0x05DC0E6A, 0xF7C7F6D9, 0x03E804DF, 0x03D81607, 0x11F9FCAA, 0xFA95FC51, 0x00190F15
        .y      coefficients + 24, 0x01F3FA17, 0xED4505C9, 0x0C10F318, 0x148C0C1A, 0x00D312A2, 0x06E7FBEF, 0xF9F9F093, 0xFC7E08B7
        .y      dr8_coefficients, 0x7FFF7FFF, 0x80018001
        .ramp   Y, dr8_coefficients + 2, 30, 0, 0
        .y      label_table, 0x00000, 0x10001, 0x20000, 0x30001, 0x40003, 0x50002, 0x60003, 0x70002
        .y      label_table + 8, 0x80003, 0x90002, 0xA0003, 0xB0002, 0xC0000, 0xD0001, 0xE0000, 0xF0001
; Message bits for comparison only, bit i of word i / 32
        .y      message_bits + 0, 0x07EF9D67, 0xDECC90DA, 0x424ECFAB, 0x64DC1D91, 0xAA3E19A6, 0x91D644A6, 0x7D3B21BB, 0x0F514A9C

        .check  X, fir_out, 128
        .check  X, dr8_out, 8
        .check  X, decoded, 9
        .check  R, 0, 1
        .check  R, 8, 1
