// ------------------------------------------------------------------
// traceback_unit.v     survivor memory traceback
// ------------------------------------------------------------------

module traceback_unit (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,

    // special registers
    input  wire        traceback_write,
    input  wire [31:0] write_data,
    input  wire [2:0]  word_select,
    output wire [31:0] word,
    output wire        busy,

    // ACS state
    input  wire        acs_busy,
    input  wire        survivor_write_enable,
    input  wire [7:0]  survivor_write_address,

    // survivor memory port B
    output wire        survivor_read_enable,
    output wire [7:0]  survivor_read_address,
    input  wire [15:0] survivor_read_data
);

    reg         waiting;
    reg  [8:0]  length;
    reg  [8:0]  rows_left;
    reg  [7:0]  read_row;
    reg  [7:0]  last_row;
    reg  [1:0]  read_pipe;
    reg  [3:0]  trace_state;
    reg  [255:0] decided_bits;

    wire        busy_state;
    wire        begin_reads;
    wire        row_conflict;
    wire        issue;
    wire        decision;

    // ------------------------------------------------------------------
    // clock gates
    // ------------------------------------------------------------------

    wire unit_clock;
    wire unit_clock_enable;
    wire bits_clock;
    wire bits_clock_enable;

    assign unit_clock_enable = busy_state | traceback_write | survivor_write_enable;

    clock_gate unit_clock_gate (
        .clock       (clock),
        .enable      (unit_clock_enable),
        .test_enable (scan_enable),
        .gated_clock (unit_clock)
    );

    // The decided bits shift only on a returned row, so they take their own gate instead of 256 hold multiplexers.
    assign bits_clock_enable = read_pipe[1] | traceback_write;

    clock_gate bits_clock_gate (
        .clock       (clock),
        .enable      (bits_clock_enable),
        .test_enable (scan_enable),
        .gated_clock (bits_clock)
    );

    // ------------------------------------------------------------------
    // request and start
    // ------------------------------------------------------------------

    assign begin_reads = waiting & ~acs_busy;

    // Lengths above 256 are taken as 256.
    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            waiting <= 1'b0;
            length <= 9'd0;
        end else if (traceback_write) begin
            waiting <= 1'b1;
            length <= write_data[8] ? 9'd256 : write_data[8:0];
        end else if (begin_reads) begin
            waiting <= 1'b0;
        end
    end

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            last_row <= 8'd0;
        end else if (survivor_write_enable) begin
            last_row <= survivor_write_address;
        end
    end

    // ------------------------------------------------------------------
    // row reads
    // ------------------------------------------------------------------

    // An ACS write to the row about to be read goes first, and the read follows one cycle later.
    assign row_conflict = survivor_write_enable & (survivor_write_address == read_row);
    assign issue = (rows_left != 9'd0) & ~row_conflict;

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            rows_left <= 9'd0;
            read_row <= 8'd0;
        end else if (traceback_write) begin
            rows_left <= 9'd0;
        end else if (begin_reads) begin
            rows_left <= length;
            read_row <= last_row;
        end else if (issue) begin
            rows_left <= rows_left - 9'd1;
            read_row <= read_row - 8'd1;
        end
    end

    // Read data is in the wrapper's capture register two cycles after the request.
    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pipe <= 2'd0;
        end else if (traceback_write) begin
            read_pipe <= 2'd0;
        end else begin
            read_pipe <= {read_pipe[0], issue};
        end
    end

    assign survivor_read_enable = issue;
    assign survivor_read_address = read_row;

    // ------------------------------------------------------------------
    // state walk
    // ------------------------------------------------------------------

    assign decision = survivor_read_data[trace_state];

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            trace_state <= 4'd0;
        end else if (traceback_write) begin
            trace_state <= write_data[19:16];
        end else if (read_pipe[1]) begin
            trace_state <= {decision, trace_state[3:1]};
        end
    end

    // Newest step first, so after N shifts the oldest step sits in bit 0.
    always @(posedge bits_clock or negedge reset_n) begin
        if (!reset_n) begin
            decided_bits <= 256'd0;
        end else if (traceback_write) begin
            decided_bits <= 256'd0;
        end else begin
            decided_bits <= {decided_bits[254:0], trace_state[0]};
        end
    end

    assign busy_state = waiting | (rows_left != 9'd0) | (read_pipe != 2'd0);
    assign busy = busy_state;
    assign word = decided_bits[32*word_select +: 32];

endmodule
