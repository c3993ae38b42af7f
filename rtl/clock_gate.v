// ------------------------------------------------------------------
// clock_gate.v     integrated clock gate wrapper
// ------------------------------------------------------------------

module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    sg13g2_slgcp_1 gate (
        .GCLK (gated_clock),
        .GATE (enable),
        .CLK  (clock),
        .SCE  (test_enable)
    );

endmodule
