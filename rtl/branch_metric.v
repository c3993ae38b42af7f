// ------------------------------------------------------------------
// branch_metric.v     branch metric of one source state
// ------------------------------------------------------------------

module branch_metric (
    input  wire        equalizer_mode,
    input  wire [1:0]  label,
    input  wire [15:0] expected,
    input  wire [15:0] sample,
    input  wire [47:0] code_metrics,
    output wire [11:0] metric
);

    wire [11:0] code_metric;
    wire [16:0] error;
    wire [11:0] equalizer_metric;

    // code mode, label bit 1 is c0 (on u) and bit 0 is c1 (on v)
    assign code_metric = code_metrics[12*label +: 12];

    // equalizer mode
    assign error = {sample[15], sample} - {expected[15], expected};

    metric_saturate #(
        .WIDTH (17)
    ) error_saturate (
        .value  (error),
        .metric (equalizer_metric)
    );

    assign metric = equalizer_mode ? equalizer_metric : code_metric;

endmodule
