; ------------------------------------------------------------------
; equalizer.asm     16-state equalizer decode of one burst
; ------------------------------------------------------------------
; A burst of 124 random bits and 4 zero tail bits passes a 5-tap channel
; (1500, 300, -200, 120, -60) with bit b sent as 1 - 2b, starting from four
; zero bits, and Gaussian noise of deviation 180 is added. Each sample sits in
; bits 15:0 of its word, and bits 31:16 hold random values that the ACS must
; ignore. EXPECTED[s] is the sum of taps 1 to 4 over the bits of state s
; (tap k against bit k - 1). The ACS runs in equalizer mode from state 0, one
; ACSIN every 4 cycles, and traceback of 128 steps from state 0 returns the
; burst without error. evt_out[1] is pulsed just before the feed LOOP and just
; after it, with only the LOOP between the pulses outside the 4-instruction
; body (518 cycles apart with no stall, counting the EVT, the LOOP and its
; four empty cycles).

        .equ    burst, 0x000
        .equ    decided, 0x100
        .equ    expected_table, 0x000
        .equ    burst_bits, 0x020

        AREG    L0, 0
        AREG    L1, 0
        AREG.1  L0, 0

        AREG.1  P0, expected_table
        LOOP    16, table_end
        LD.1    R1, Y:P0+
table_end:
        MOVS    ACS_TABLE, R1

        LDI     R1, 3
        MOVS    ACS_CONTROL, R1
        AREG    P0, burst

        EVT     PULSE, 2
        LOOP    128, feed_end
        { LD R2, X:P0+ | ACSIN R2 }
        NOP
        NOP
feed_end:
        NOP
        EVT     PULSE, 2

        BRL     acs_wait
        LDI     R1, 128
        MOVS    TRACEBACK, R1
        BRL     acs_wait

        AREG    P1, decided
        MOVS    R1, TB_WORD0
        ST      R1, X:P1+
        MOVS    R1, TB_WORD1
        ST      R1, X:P1+
        MOVS    R1, TB_WORD2
        ST      R1, X:P1+
        MOVS    R1, TB_WORD3
        ST      R1, X:P1+
        MOVS    R1, ACS_CONTROL
        ST      R1, X:P1+
        HALT

acs_wait:
        MOVS    R1, STATUS
        AND     R1, R1, 0x180
        CMPNE   F1, R1, 0
        ?F1 BR  acs_wait
        JR      R15

        .x      burst + 0, 0x94B905B0, 0x23A1FAF3, 0xD03FF704, 0xC9200524, 0xA73FFB17, 0x6C260350, 0x4463FCF6, 0x8C26031E
        .x      burst + 8, 0x511CFCCD, 0x232C0292, 0x89520974, 0x25F3FA74, 0xA62D0530, 0xDEF2FC22, 0xD79DF843, 0xDC7F0669
        .x      burst + 16, 0x24D105F4, 0x295A05C5, 0x4AD70609, 0x3DA0FB62, 0x81A403DC, 0x8A3606FE, 0x2B2DF9B7, 0x849AF99F
        .x      burst + 24, 0x90E6057E, 0xC99F06CB, 0x0765F9CE, 0xE1B604CF, 0x79D906E0, 0xBDB7F9CD, 0xC05CF816, 0xF6E8FAEB
        .x      burst + 32, 0x8FC4F914, 0x5E5B0563, 0x739E0915, 0xFDB0FAE1, 0x1A84F89E, 0xA955063A, 0x993AF9D3, 0xB4B803D5
        .x      burst + 40, 0x9C4B08E4, 0x2975FA6B, 0x9726F88A, 0x472CF8D3, 0x3DDA044F, 0x8E710733, 0xE21DF94A, 0x685D0581
        .x      burst + 48, 0x7BD2FC36, 0x1943F675, 0x344F0716, 0x2575084D, 0x1A0B04F2, 0x1FD007D8, 0x96C3FADA, 0xEAF90474
        .x      burst + 56, 0x6589FD24, 0x08F1F778, 0x1D9EFB18, 0x2392F828, 0x360AF964, 0x09D004B7, 0xE5200810, 0x5924FA9E
        .x      burst + 64, 0xC6CE0532, 0x7B500787, 0x5931F86F, 0x617403B1, 0xEC9AFBF6, 0x1DF4F6F4, 0x9640FA5D, 0x1204F8E6
        .x      burst + 72, 0x28D9F931, 0x03E1050D, 0xDBDB07E6, 0xA9420505, 0x0CF306B1, 0x8C6D052B, 0xA286FAF9, 0x84A8039F
        .x      burst + 80, 0x7EACFB99, 0x0E37F757, 0x043FFA8A, 0x5373F89D, 0xBD6E0546, 0x55CCFBD3, 0x28AA035E, 0x37CF096E
        .x      burst + 88, 0xE5C4F996, 0x5DEFF943, 0xDEFE0630, 0x55F8FB06, 0xCC74F891, 0xF3C1FA7A, 0x8367F92E, 0x0CBD0578
        .x      burst + 96, 0x2784FB7D, 0xEBB8F88D, 0xDBA8FB19, 0x62B90482, 0xAA6D080D, 0xF8A10566, 0x070EFA84, 0xA417F8FD
        .x      burst + 104, 0x99800593, 0xA6FF0685, 0x8EEEFAD1, 0x9E56F802, 0x8B5E0551, 0xC2DAFC35, 0x19850456, 0x5F61080B
        .x      burst + 112, 0x380B0472, 0x8FBE0763, 0x30E506FC, 0xCA3606C9, 0xC724F9EF, 0x9A5EF8DE, 0x1D13055C, 0xEE64FC3B
        .x      burst + 120, 0x2BD403AD, 0x4891FD1C, 0x5F0FF729, 0x235DFA47, 0x5AD304B4, 0xDC8B0737, 0xC0C60528, 0xA95A0646

        .y      expected_table + 0, 0x001000A0, 0x0011FE48, 0x00120230, 0x0013FFD8, 0x0014FFB0, 0x0015FD58, 0x00160140, 0x0017FEE8
        .y      expected_table + 8, 0x00180118, 0x0019FEC0, 0x001A02A8, 0x001B0050, 0x001C0028, 0x001DFDD0, 0x001E01B8, 0x001FFF60

; Burst bits for comparison only, bit i of word i / 32
        .y      burst_bits + 0, 0xE4C86956, 0x9F434E59, 0x7B2F41F4, 0x0EB02CC7

        .check  X, decided, 5
        .check  R, 0, 1
        .check  R, 8, 1
