// ------------------------------------------------------------------
// sample_fifo.v     16-entry front-end sample queue
// ------------------------------------------------------------------

module sample_fifo (
    input  wire        clock,
    input  wire        reset_n,

    // front end
    input  wire        dfe_valid,
    input  wire [31:0] dfe_data,

    // special register SAMPLE
    input  wire        pop,
    output wire [31:0] sample_data,
    output reg  [4:0]  sample_count,

    // sticky flags
    output reg         overflow,
    input  wire        overflow_clear,
    output reg         underflow,
    input  wire        underflow_clear
);

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    reg        sample_valid;
    reg [31:0] sample_word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= dfe_valid;
    end

    always @(posedge clock) begin
        if (dfe_valid)
            sample_word <= dfe_data;
    end

    // ------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------

    reg [31:0] entries [0:15];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;

    wire empty;
    wire take;
    wire full_after_take;
    wire store;

    // A pop in the cycle of a sample frees its entry first, so a full queue
    // still stores the sample.
    assign empty           = (sample_count == 5'd0);
    assign take            = pop && !empty;
    assign full_after_take = sample_count[4] && !take;
    assign store           = sample_valid && !full_after_take;

    always @(posedge clock) begin
        if (store)
            entries[write_pointer] <= sample_word;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            sample_count  <= 5'd0;
        end else begin
            if (store)
                write_pointer <= write_pointer + 4'd1;
            if (take)
                read_pointer <= read_pointer + 4'd1;
            if (store && !take)
                sample_count <= sample_count + 5'd1;
            else if (take && !store)
                sample_count <= sample_count - 5'd1;
        end
    end

    assign sample_data = empty ? 32'd0 : entries[read_pointer];

    // ------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------

    // A new event wins over a clear in the same cycle.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            overflow  <= 1'b0;
            underflow <= 1'b0;
        end else begin
            if (sample_valid && full_after_take)
                overflow <= 1'b1;
            else if (overflow_clear)
                overflow <= 1'b0;
            if (pop && empty)
                underflow <= 1'b1;
            else if (underflow_clear)
                underflow <= 1'b0;
        end
    end

endmodule
