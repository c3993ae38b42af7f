// ------------------------------------------------------------------
// reset_synchronizer.v     reset synchronizer with test bypass
// ------------------------------------------------------------------

module reset_synchronizer (
    input  wire clock,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg capture;
    reg release_stage;

    // The pin clears only the first stage. The output stage follows it on
    // the next edge, so the domain enters and leaves reset on a clock edge
    // and no register is cleared in the middle of a cycle.
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in)
            capture <= 1'b0;
        else
            capture <= 1'b1;
    end

    always @(posedge clock) begin
        release_stage <= capture;
    end

    // test bypass
    assign reset_n_out = test_mode ? reset_n_in : release_stage;

endmodule
