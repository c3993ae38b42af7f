// ------------------------------------------------------------------
// synchronizer.v     multi-stage flop synchronizer
// ------------------------------------------------------------------

module synchronizer #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // stage k in bits WIDTH*k+WIDTH-1 : WIDTH*k, at least two stages
    reg [WIDTH*STAGES-1:0] stages;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            stages <= {(WIDTH*STAGES){1'b0}};
        else
            stages <= {stages[WIDTH*(STAGES-1)-1:0], data_in};
    end

    assign data_out = stages[WIDTH*STAGES-1 -: WIDTH];

endmodule
