// ------------------------------------------------------------------
// sram_512x32.v     512x32 single-port SRAM with capture register
// ------------------------------------------------------------------

module sram_512x32 (
    input  wire        clock,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,
    output reg  [31:0] read_data
);

    wire [31:0] macro_data;

    // Kit macro
    RM_IHPSG13_1P_512x32_c2_bm_bist macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // The macro output goes straight into this register because its
    // clock-to-output leaves no room for logic in the same cycle.
    always @(posedge clock) begin
        read_data <= macro_data;
    end

endmodule
