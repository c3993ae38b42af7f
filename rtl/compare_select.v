// ------------------------------------------------------------------
// compare_select.v     modulo metric compare and survivor select
// ------------------------------------------------------------------

module compare_select (
    input  wire [15:0] lower,
    input  wire [15:0] upper,
    input  wire        tie_in,
    output wire [15:0] selected,
    output wire        decision
);

    wire [16:0] difference;

    // lower + ~upper + tie_in, with tie_in as the carry into an extra low bit
    assign difference = {lower, 1'b1} + {~upper, tie_in};

    assign decision = difference[16];
    assign selected = decision ? upper : lower;

endmodule
