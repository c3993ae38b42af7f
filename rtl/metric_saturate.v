// ------------------------------------------------------------------
// metric_saturate.v     clamp a branch metric to plus or minus 2047
// ------------------------------------------------------------------

module metric_saturate #(
    parameter WIDTH = 17
) (
    input  wire [WIDTH-1:0] value,
    output wire [11:0]      metric
);

    wire signed [WIDTH-1:0] signed_value;
    wire                    above;
    wire                    below;

    assign signed_value = value;
    assign above = signed_value > 2047;
    assign below = signed_value < -2047;

    assign metric = above ? 12'h7FF : (below ? 12'h801 : value[11:0]);

endmodule
