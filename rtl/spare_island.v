// ------------------------------------------------------------------
// spare_island.v     spare gates and flop for metal-only changes
// ------------------------------------------------------------------

module spare_island (
    input wire clock
);

    wire       tied_low;
    wire       tied_high;
    wire [3:0] inverter_out;
    wire [2:0] nand2_out;
    wire [2:0] nor2_out;
    wire [1:0] and2_out;
    wire [1:0] or2_out;
    wire       nor4_out;
    wire       nand4_out;
    wire [1:0] xor2_out;
    wire [1:0] mux2_out;
    wire       aoi21_out;
    wire       aoi22_out;
    wire [1:0] flop_q;
    wire [1:0] flop_q_n;

    // tie cells
    (* keep *)
    sg13g2_tielo tie_low (
        .L_LO (tied_low)
    );

    (* keep *)
    sg13g2_tiehi tie_high (
        .L_HI (tied_high)
    );

    // spare inverter
    (* keep *)
    sg13g2_inv_1 inverter_0 (
        .A (tied_low),
        .Y (inverter_out[0])
    );

    (* keep *)
    sg13g2_inv_1 inverter_1 (
        .A (tied_low),
        .Y (inverter_out[1])
    );

    (* keep *)
    sg13g2_inv_1 inverter_2 (
        .A (tied_low),
        .Y (inverter_out[2])
    );

    (* keep *)
    sg13g2_inv_1 inverter_3 (
        .A (tied_low),
        .Y (inverter_out[3])
    );



    // spare nand2
    (* keep *)
    sg13g2_nand2_1 nand2_0 (
        .A (tied_low),
        .B (tied_low),
        .Y (nand2_out[0])
    );

    (* keep *)
    sg13g2_nand2_1 nand2_1 (
        .A (tied_low),
        .B (tied_low),
        .Y (nand2_out[1])
    );

    (* keep *)
    sg13g2_nand2_1 nand2_2 (
        .A (tied_low),
        .B (tied_low),
        .Y (nand2_out[2])
    );


    // spare nor2
    (* keep *)
    sg13g2_nor2_1 nor2_0 (
        .A (tied_low),
        .B (tied_low),
        .Y (nor2_out[0])
    );

    (* keep *)
    sg13g2_nor2_1 nor2_1 (
        .A (tied_low),
        .B (tied_low),
        .Y (nor2_out[1])
    );

    (* keep *)
    sg13g2_nor2_1 nor2_2 (
        .A (tied_low),
        .B (tied_low),
        .Y (nor2_out[2])
    );


    // spare and2
    (* keep *)
    sg13g2_and2_1 and2_0 (
        .A (tied_low),
        .B (tied_low),
        .X (and2_out[0])
    );

    (* keep *)
    sg13g2_and2_1 and2_1 (
        .A (tied_low),
        .B (tied_low),
        .X (and2_out[1])
    );


    // spare or2
    (* keep *)
    sg13g2_or2_1 or2_0 (
        .A (tied_low),
        .B (tied_low),
        .X (or2_out[0])
    );

    (* keep *)
    sg13g2_or2_1 or2_1 (
        .A (tied_low),
        .B (tied_low),
        .X (or2_out[1])
    );


    // spare nor4
    (* keep *)
    sg13g2_nor4_1 nor4_0 (
        .A (tied_low),
        .B (tied_low),
        .C (tied_low),
        .D (tied_low),
        .Y (nor4_out)
    );


    // spare nand4
    (* keep *)
    sg13g2_nand4_1 nand4_0 (
        .A (tied_low),
        .B (tied_low),
        .C (tied_low),
        .D (tied_low),
        .Y (nand4_out)
    );


    // spare xor2
    (* keep *)
    sg13g2_xor2_1 xor2_0 (
        .A (tied_low),
        .B (tied_low),
        .X (xor2_out[0])
    );

    (* keep *)
    sg13g2_xor2_1 xor2_1 (
        .A (tied_low),
        .B (tied_low),
        .X (xor2_out[1])
    );

    // spare mux2
    (* keep *)
    sg13g2_mux2_1 mux2_0 (
        .A0 (tied_low),
        .A1 (tied_low),
        .S  (tied_low),
        .X  (mux2_out[0])
    );

    (* keep *)
    sg13g2_mux2_1 mux2_1 (
        .A0 (tied_low),
        .A1 (tied_low),
        .S  (tied_low),
        .X  (mux2_out[1])
    );


    // spare aoi21
    (* keep *)
    sg13g2_a21oi_1 aoi21_0 (
        .A1 (tied_low),
        .A2 (tied_low),
        .B1 (tied_low),
        .Y  (aoi21_out)
    );


    // spare aoi22
    (* keep *)
    sg13g2_a22oi_1 aoi22_0 (
        .A1 (tied_low),
        .A2 (tied_low),
        .B1 (tied_low),
        .B2 (tied_low),
        .Y  (aoi22_out)
    );


    // spare flops
    (* keep *)
    sg13g2_dfrbp_1 flop_0 (
        .Q       (flop_q[0]),
        .Q_N     (flop_q_n[0]),
        .CLK     (clock),
        .D       (tied_low),
        .RESET_B (tied_high)
    );

    (* keep *)
    sg13g2_dfrbp_1 flop_1 (
        .Q       (flop_q[1]),
        .Q_N     (flop_q_n[1]),
        .CLK     (clock),
        .D       (tied_low),
        .RESET_B (tied_high)
    );

endmodule
