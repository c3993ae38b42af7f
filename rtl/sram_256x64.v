// ------------------------------------------------------------------
// sram_256x64.v     256x64 single-port SRAM with capture register
// ------------------------------------------------------------------

module sram_256x64 (
    input  wire        clock,
    input  wire        scan_enable,
    input  wire        enable,
    input  wire        capture,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    // Kit macro, every bit written
    RM_IHPSG13_1P_256x64_c2_bm_bist macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // The capture register loads only on request, so its word survives
    // reads made for a later instruction.
    wire capture_clock;

    clock_gate capture_clock_gate (
        .clock       (clock),
        .enable      (capture),
        .test_enable (scan_enable),
        .gated_clock (capture_clock)
    );

    always @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
