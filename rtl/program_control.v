// ------------------------------------------------------------------
// program_control.v     fetch, loop stack and run control
// ------------------------------------------------------------------

module program_control (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,

    // host control
    input  wire        host_start,
    input  wire [9:0]  host_start_address,
    input  wire        host_halt,
    output reg         running,
    output wire        front_end_busy,
    output reg  [9:0]  program_counter,
    output reg  [31:0] cycle_count,
    output reg         loop_overflow,
    input  wire        loop_overflow_clear,

    // program memory
    output wire        fetch_enable_bank0,
    output wire        fetch_enable_bank1,
    output wire [8:0]  fetch_address,
    input  wire [31:0] program_word_bank0,
    input  wire [31:0] program_word_bank1,

    // D1 towards decode
    input  wire        hold,
    input  wire        decode_busy,
    output reg         d1_valid,
    output wire [31:0] d1_instruction,
    output reg  [9:0]  d1_pc,
    output reg         d1_loop_end,

    // D3 results
    input  wire        d3_issue,
    input  wire        d3_loop_end,
    input  wire        d3_branch_taken,
    input  wire        d3_redirect,
    input  wire [9:0]  d3_redirect_target,
    input  wire        d3_halt,
    input  wire        d3_loop_push,
    input  wire [9:0]  d3_loop_start,
    input  wire [9:0]  d3_loop_end_address,
    input  wire [9:0]  d3_loop_count,
    input  wire        d3_loop_pop
);

    // ------------------------------------------------------------------
    // Loop stacks
    // ------------------------------------------------------------------

    // Entry 0 is the innermost level. The fetch copy runs ahead in F1. The
    // architectural copy follows the instructions that leave D3, and it
    // replaces the fetch copy on every redirect, so a pass counted for an
    // instruction that a redirect discards is given back.
    reg [3:0]  fetch_level_valid;
    reg [39:0] fetch_start;
    reg [39:0] fetch_end;
    reg [39:0] fetch_count;

    reg [3:0]  issue_level_valid;
    reg [39:0] issue_start;
    reg [39:0] issue_end;
    reg [39:0] issue_count;

    // ------------------------------------------------------------------
    // F1: fetch and loop-end compare
    // ------------------------------------------------------------------

    wire fetch;
    wire loop_end_hit;
    wire loop_repeat;
    wire [9:0] sequential_pc;
    wire [9:0] next_pc;

    assign fetch = running & ~hold;

    assign loop_end_hit = fetch_level_valid[0] & (program_counter == fetch_end[9:0]);
    assign loop_repeat  = loop_end_hit & (fetch_count[9:1] != 9'd0);

    assign sequential_pc = program_counter + 10'd1;
    assign next_pc       = loop_repeat ? fetch_start[9:0] : sequential_pc;

    assign fetch_enable_bank0 = fetch & ~program_counter[9];
    assign fetch_enable_bank1 = fetch & program_counter[9];
    assign fetch_address      = program_counter[8:0];

    // ------------------------------------------------------------------
    // D3: architectural loop update
    // ------------------------------------------------------------------

    // pass count of the innermost level
    wire        pass_counted;
    wire        pass_repeat;
    wire [3:0]  counted_valid;
    wire [39:0] counted_start;
    wire [39:0] counted_end;
    wire [39:0] counted_count;

    assign pass_counted = d3_issue & d3_loop_end & ~d3_branch_taken & issue_level_valid[0];
    assign pass_repeat  = issue_count[9:1] != 9'd0;

    assign counted_valid = !pass_counted ? issue_level_valid
                         : pass_repeat   ? issue_level_valid
                         :                 {1'b0, issue_level_valid[3:1]};
    assign counted_start = (pass_counted & ~pass_repeat) ? {10'd0, issue_start[39:10]} : issue_start;
    assign counted_end   = (pass_counted & ~pass_repeat) ? {10'd0, issue_end[39:10]} : issue_end;
    assign counted_count = !pass_counted ? issue_count
                         : pass_repeat   ? {issue_count[39:10], issue_count[9:0] - 10'd1}
                         :                 {10'd0, issue_count[39:10]};

    // push and pop
    wire        push;
    wire        pop;
    wire        overflow;
    wire [3:0]  next_issue_valid;
    wire [39:0] next_issue_start;
    wire [39:0] next_issue_end;
    wire [39:0] next_issue_count;

    assign push     = d3_issue & d3_loop_push & ~counted_valid[3];
    assign overflow = d3_issue & d3_loop_push & counted_valid[3];
    assign pop      = d3_issue & d3_loop_pop;

    assign next_issue_valid = push ? {counted_valid[2:0], 1'b1}
                            : pop  ? {1'b0, counted_valid[3:1]}
                            :        counted_valid;
    assign next_issue_start = push ? {counted_start[29:0], d3_loop_start}
                            : pop  ? {10'd0, counted_start[39:10]}
                            :        counted_start;
    assign next_issue_end   = push ? {counted_end[29:0], d3_loop_end_address}
                            : pop  ? {10'd0, counted_end[39:10]}
                            :        counted_end;
    assign next_issue_count = push ? {counted_count[29:0], d3_loop_count}
                            : pop  ? {10'd0, counted_count[39:10]}
                            :        counted_count;

    // Both copies sit behind clock gates, so the hold and the redirect
    // drive two gate enables instead of 120 load enables.
    wire issue_stack_clock;
    wire fetch_stack_clock;

    clock_gate issue_stack_clock_gate (
        .clock       (clock),
        .enable      (host_start | d3_issue),
        .test_enable (scan_enable),
        .gated_clock (issue_stack_clock)
    );

    clock_gate fetch_stack_clock_gate (
        .clock       (clock),
        .enable      (host_start | d3_redirect | (fetch & loop_end_hit)),
        .test_enable (scan_enable),
        .gated_clock (fetch_stack_clock)
    );

    always @(posedge issue_stack_clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_level_valid <= 4'd0;
            issue_start       <= 40'd0;
            issue_end         <= 40'd0;
            issue_count       <= 40'd0;
        end else if (host_start) begin
            issue_level_valid <= 4'd0;
        end else begin
            issue_level_valid <= next_issue_valid;
            issue_start       <= next_issue_start;
            issue_end         <= next_issue_end;
            issue_count       <= next_issue_count;
        end
    end

    // fetch copy
    always @(posedge fetch_stack_clock or negedge reset_n) begin
        if (!reset_n) begin
            fetch_level_valid <= 4'd0;
            fetch_start       <= 40'd0;
            fetch_end         <= 40'd0;
            fetch_count       <= 40'd0;
        end else if (host_start) begin
            fetch_level_valid <= 4'd0;
        end else if (d3_redirect) begin
            fetch_level_valid <= next_issue_valid;
            fetch_start       <= next_issue_start;
            fetch_end         <= next_issue_end;
            fetch_count       <= next_issue_count;
        end else if (loop_repeat) begin
            fetch_count[9:0] <= fetch_count[9:0] - 10'd1;
        end else begin
            fetch_level_valid <= {1'b0, fetch_level_valid[3:1]};
            fetch_start       <= {10'd0, fetch_start[39:10]};
            fetch_end         <= {10'd0, fetch_end[39:10]};
            fetch_count       <= {10'd0, fetch_count[39:10]};
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            loop_overflow <= 1'b0;
        else if (overflow)
            loop_overflow <= 1'b1;
        else if (loop_overflow_clear)
            loop_overflow <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Run state, PC and cycle counter
    // ------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running         <= 1'b0;
            program_counter <= 10'd0;
        end else if (host_start) begin
            running         <= 1'b1;
            program_counter <= host_start_address;
        end else begin
            if (host_halt | (d3_issue & d3_halt))
                running <= 1'b0;
            if (d3_redirect)
                program_counter <= d3_redirect_target;
            else if (fetch)
                program_counter <= next_pc;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            cycle_count <= 32'd0;
        else if (host_start)
            cycle_count <= 32'd0;
        else if (running)
            cycle_count <= cycle_count + 32'd1;
    end

    // ------------------------------------------------------------------
    // F2 and D1
    // ------------------------------------------------------------------

    // The capture registers of program memory take every read, so a held D1
    // word is copied into a skid register, and the fetch that was in F2
    // when the hold came is parked in its capture register until D1 moves.
    reg        f2_valid;
    reg [9:0]  f2_pc;
    reg        f2_loop_end;
    reg        parked_valid;
    reg [9:0]  parked_pc;
    reg        parked_loop_end;
    reg        skid_valid;
    reg [31:0] skid_word;

    wire [31:0] captured_word;

    assign captured_word  = d1_pc[9] ? program_word_bank1 : program_word_bank0;
    assign d1_instruction = skid_valid ? skid_word : captured_word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            f2_valid    <= 1'b0;
            f2_pc       <= 10'd0;
            f2_loop_end <= 1'b0;
        end else begin
            f2_valid <= fetch & ~d3_redirect & ~host_start;
            if (fetch) begin
                f2_pc       <= program_counter;
                f2_loop_end <= loop_end_hit;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            parked_valid    <= 1'b0;
            parked_pc       <= 10'd0;
            parked_loop_end <= 1'b0;
        end else if (d3_redirect | host_start | ~hold) begin
            parked_valid <= 1'b0;
        end else if (f2_valid) begin
            parked_valid    <= 1'b1;
            parked_pc       <= f2_pc;
            parked_loop_end <= f2_loop_end;
        end
    end

    wire skid_load = hold & d1_valid & ~skid_valid;
    wire skid_clock;

    clock_gate skid_clock_gate (
        .clock       (clock),
        .enable      (skid_load),
        .test_enable (scan_enable),
        .gated_clock (skid_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= hold & ~d3_redirect & ~host_start & (skid_valid | skid_load);
    end

    always @(posedge skid_clock or negedge reset_n) begin
        if (!reset_n)
            skid_word <= 32'd0;
        else
            skid_word <= captured_word;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            d1_valid    <= 1'b0;
            d1_pc       <= 10'd0;
            d1_loop_end <= 1'b0;
        end else if (d3_redirect | host_start) begin
            d1_valid <= 1'b0;
        end else if (~hold) begin
            if (parked_valid) begin
                d1_valid    <= 1'b1;
                d1_pc       <= parked_pc;
                d1_loop_end <= parked_loop_end;
            end else begin
                d1_valid    <= f2_valid;
                d1_pc       <= f2_pc;
                d1_loop_end <= f2_loop_end;
            end
        end
    end

    assign front_end_busy = f2_valid | parked_valid | d1_valid | decode_busy;

endmodule
