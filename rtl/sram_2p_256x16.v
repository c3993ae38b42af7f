// ------------------------------------------------------------------
// sram_2p_256x16.v     256x16 two-port SRAM, write A, read B
// ------------------------------------------------------------------

module sram_2p_256x16 (
    input  wire        clock,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [15:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output reg  [15:0] read_data
);

    wire [15:0] port_b_data;

    // Kit macro, port A writes and port B reads. The macro has no
    // collision handling, so a read of the row written in the same cycle
    // must not be relied on.
    RM_IHPSG13_2P_256x16_c2_bm_bist macro (
        .A_CLK       (clock),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clock),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (port_b_data),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // Capture at the pin
    always @(posedge clock) begin
        read_data <= port_b_data;
    end

endmodule
