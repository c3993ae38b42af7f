// ------------------------------------------------------------------
// bad_reset_sources.v     macro enable reset straight from the pin
// ------------------------------------------------------------------

module bad_reset_sources (
    core_clk,
    core_rst_n,
    test_mode,
    request,
    write,
    address
);

    input       core_clk;
    input       core_rst_n;
    input       test_mode;
    input       request;
    input       write;
    input [8:0] address;

    wire       tied_high;
    wire       capture;
    wire       release_stage;
    wire       core_reset_n;
    wire       core_reset_buffered;
    wire       enable;
    wire       write_stored;
    wire       read_stored;
    wire       write_enable;
    wire       read_enable;
    wire [8:0] macro_address;

    sg13g2_tiehi tie_high (
        .L_HI (tied_high)
    );

    // core reset synchronizer
    sg13g2_dfrbpq_1 \core_reset_synchronizer.capture  (
        .CLK     (core_clk),
        .D       (tied_high),
        .RESET_B (core_rst_n),
        .Q       (capture)
    );

    sg13g2_dfrbpq_1 \core_reset_synchronizer.release_stage  (
        .CLK     (core_clk),
        .D       (capture),
        .RESET_B (tied_high),
        .Q       (release_stage)
    );

    sg13g2_mux2_1 \core_reset_synchronizer.bypass  (
        .A0 (release_stage),
        .A1 (core_rst_n),
        .S  (test_mode),
        .X  (core_reset_n)
    );

    sg13g2_buf_4 reset_buffer (
        .A (core_reset_n),
        .X (core_reset_buffered)
    );

    // The enable register is cleared by the reset pin itself, so it
    // drops in the middle of a cycle while the address still holds.
    sg13g2_dfrbpq_1 \x_memory_bank0.enable  (
        .CLK     (core_clk),
        .D       (request),
        .RESET_B (core_rst_n),
        .Q       (enable)
    );

    // write and address registers
    sg13g2_dfrbpq_1 \x_memory_bank0.write  (
        .CLK     (core_clk),
        .D       (write),
        .RESET_B (core_reset_buffered),
        .Q       (write_stored)
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[0]  (
        .CLK     (core_clk),
        .D       (address[0]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[0])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[1]  (
        .CLK     (core_clk),
        .D       (address[1]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[1])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[2]  (
        .CLK     (core_clk),
        .D       (address[2]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[2])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[3]  (
        .CLK     (core_clk),
        .D       (address[3]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[3])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[4]  (
        .CLK     (core_clk),
        .D       (address[4]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[4])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[5]  (
        .CLK     (core_clk),
        .D       (address[5]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[5])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[6]  (
        .CLK     (core_clk),
        .D       (address[6]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[6])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[7]  (
        .CLK     (core_clk),
        .D       (address[7]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[7])
    );

    sg13g2_dfrbpq_1 \x_memory_bank0.address[8]  (
        .CLK     (core_clk),
        .D       (address[8]),
        .RESET_B (core_reset_buffered),
        .Q       (macro_address[8])
    );

    // macro enables
    sg13g2_and2_1 write_gate (
        .A (enable),
        .B (write_stored),
        .X (write_enable)
    );

    sg13g2_inv_1 read_inverter (
        .A (write_stored),
        .Y (read_stored)
    );

    sg13g2_and2_1 read_gate (
        .A (enable),
        .B (read_stored),
        .X (read_enable)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist \x_memory_bank0.macro  (
        .A_CLK  (core_clk),
        .A_MEN  (enable),
        .A_WEN  (write_enable),
        .A_REN  (read_enable),
        .A_ADDR (macro_address),
        .A_DLY  (tied_high)
    );

endmodule
