// ------------------------------------------------------------------
// acs_spare_island.v     spare cells for the ACS metal-only changes
// ------------------------------------------------------------------

module acs_spare_island #(
    parameter TIE_HIGH_CELLS = 8
) (
    input wire clock
);

    wire       tied_low;
    wire       tied_high;
    wire [1:0] inverter_out;
    wire [1:0] nand2_out;
    wire [1:0] nor2_out;
    wire       xor2_out;
    wire       mux2_out;
    wire       flop_q;
    wire       flop_q_n;

    // Each spare tie-high drives a net of its own, so that A0 holds
    // the cell with a connection, as A1 does once it drives a
    // compare-select's tie_in. With the outputs left open, sign-off
    // counted these four cells as added in A1 (run 016).
    wire [TIE_HIGH_CELLS-1:0] spare_tie_out;

    genvar index;

    // spare tie-high cells, one per compare-select
    generate
        for (index = 0; index < TIE_HIGH_CELLS; index = index + 1) begin : spare_tie
            (* keep *)
            sg13g2_tiehi tie_high (
                .L_HI (spare_tie_out[index])
            );
        end
    endgenerate

    // tie cells for the spare inputs
    (* keep *)
    sg13g2_tielo tie_low (
        .L_LO (tied_low)
    );

    (* keep *)
    sg13g2_tiehi tie_high (
        .L_HI (tied_high)
    );

    // spare gates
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
    sg13g2_xor2_1 xor2_0 (
        .A (tied_low),
        .B (tied_low),
        .X (xor2_out)
    );

    (* keep *)
    sg13g2_mux2_1 mux2_0 (
        .A0 (tied_low),
        .A1 (tied_low),
        .S  (tied_low),
        .X  (mux2_out)
    );

    // spare flop
    (* keep *)
    sg13g2_dfrbp_1 flop_0 (
        .Q       (flop_q),
        .Q_N     (flop_q_n),
        .CLK     (clock),
        .D       (tied_low),
        .RESET_B (tied_high)
    );

endmodule
