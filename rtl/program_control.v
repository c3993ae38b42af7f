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
    output wire [31:0] cycle_count,
    output reg         loop_overflow,
    input  wire        loop_overflow_clear,
    input  wire        loop_leaves_e2,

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
    output reg         restart,

    // D3 results, registered here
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
    // issue copy follows the instructions that leave D3, one cycle behind
    // them, and it replaces the fetch copy on every restart, so a pass
    // counted for an instruction that a redirect discards is given back.
    reg [3:0]  fetch_level_valid;
    reg [39:0] fetch_start;
    reg [39:0] fetch_end;
    reg [39:0] fetch_count;

    reg [3:0]  issue_level_valid;
    reg [39:0] issue_start;
    reg [39:0] issue_end;
    reg [39:0] issue_count;
    reg        issue_more;

    wire [3:0]  next_issue_valid;
    wire [39:0] next_issue_start;
    wire [39:0] next_issue_end;
    wire [39:0] next_issue_count;

    // ------------------------------------------------------------------
    // D3 results
    // ------------------------------------------------------------------

    // What D3 decides for the PC and the loop stacks is registered first,
    // which keeps the scoreboard, the predicate and the register read of
    // JR and LOOPR out of those paths. In the cycle after a redirect F1
    // fetches straight from the registered target and compares against the
    // restored stack, so a redirect still leaves four empty issue cycles
    // behind it. Only RUNNING takes a HALT directly.
    reg        issued;
    reg        pass_counted;
    reg        issued_push;
    reg        issued_pop;
    reg [9:0]  pushed_start;
    reg [9:0]  pushed_end;
    reg [9:0]  pushed_count;
    reg [9:0]  restart_target;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issued          <= 1'b0;
            pass_counted    <= 1'b0;
            issued_push     <= 1'b0;
            issued_pop      <= 1'b0;
            restart         <= 1'b0;
        end else begin
            issued          <= d3_issue;
            pass_counted    <= d3_issue & d3_loop_end & ~d3_branch_taken & ~host_start & next_issue_valid[0];
            issued_push     <= d3_loop_push;
            issued_pop      <= d3_loop_pop;
            restart         <= d3_redirect;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pushed_start   <= 10'd0;
            pushed_end     <= 10'd0;
            pushed_count   <= 10'd0;
            restart_target <= 10'd0;
        end else begin
            pushed_start   <= d3_loop_start;
            pushed_end     <= d3_loop_end_address;
            pushed_count   <= d3_loop_count;
            restart_target <= d3_redirect_target;
        end
    end

    // ------------------------------------------------------------------
    // Issue copy of the loop stack
    // ------------------------------------------------------------------

    // Pass count of the innermost level. Whether an instruction counts a
    // pass is decided against the level that will be innermost when it
    // acts, and whether the level has more than one pass left is kept in a
    // register of its own, both off the restart path.
    wire        pass_repeat;
    wire [3:0]  counted_valid;
    wire [39:0] counted_start;
    wire [39:0] counted_end;
    wire [39:0] counted_count;

    assign pass_repeat = issue_more;

    assign counted_valid = !pass_counted ? issue_level_valid
                         : pass_repeat   ? issue_level_valid
                         :                 {1'b0, issue_level_valid[3:1]};
    assign counted_start = (pass_counted & ~pass_repeat) ? {10'd0, issue_start[39:10]} : issue_start;
    assign counted_end   = (pass_counted & ~pass_repeat) ? {10'd0, issue_end[39:10]} : issue_end;
    assign counted_count = !pass_counted ? issue_count
                         : pass_repeat   ? {issue_count[39:10], issue_count[9:0] - 10'd1}
                         :                 {10'd0, issue_count[39:10]};

    // push and pop
    wire push;
    wire overflow;

    assign push     = issued_push & ~counted_valid[3];
    assign overflow = issued_push & counted_valid[3];

    assign next_issue_valid = push       ? {counted_valid[2:0], 1'b1}
                            : issued_pop ? {1'b0, counted_valid[3:1]}
                            :              counted_valid;
    assign next_issue_start = push       ? {counted_start[29:0], pushed_start}
                            : issued_pop ? {10'd0, counted_start[39:10]}
                            :              counted_start;
    assign next_issue_end   = push       ? {counted_end[29:0], pushed_end}
                            : issued_pop ? {10'd0, counted_end[39:10]}
                            :              counted_end;
    assign next_issue_count = push       ? {counted_count[29:0], pushed_count}
                            : issued_pop ? {10'd0, counted_count[39:10]}
                            :              counted_count;

    // ------------------------------------------------------------------
    // F1: fetch and loop-end compare
    // ------------------------------------------------------------------

    // After a redirect the registered target and the restored stack stand
    // in for the PC and the fetch copy.
    wire [9:0]  current_pc    = restart ? restart_target : program_counter;
    wire [3:0]  current_valid = restart ? next_issue_valid : fetch_level_valid;
    wire [39:0] current_start = restart ? next_issue_start : fetch_start;
    wire [39:0] current_end   = restart ? next_issue_end : fetch_end;
    wire [39:0] current_count = restart ? next_issue_count : fetch_count;

    wire fetch;
    wire loop_end_hit;
    wire loop_repeat;
    wire [9:0] sequential_pc;
    wire [9:0] next_pc;

    assign fetch = running & ~hold;

    assign loop_end_hit = current_valid[0] & (current_pc == current_end[9:0]);
    assign loop_repeat  = loop_end_hit & (current_count[9:1] != 9'd0);

    assign sequential_pc = current_pc + 10'd1;
    assign next_pc       = loop_repeat ? current_start[9:0] : sequential_pc;

    // The banks read in every running cycle, held or not, which keeps the
    // hold off the macro pins. A read made during a hold repeats the F1
    // address, and its word is not taken by D1.
    assign fetch_enable_bank0 = running & ~current_pc[9];
    assign fetch_enable_bank1 = running & current_pc[9];
    assign fetch_address      = current_pc[8:0];

    // ------------------------------------------------------------------
    // Stack registers
    // ------------------------------------------------------------------

    // Both copies sit behind clock gates, so the restart and the fetch
    // drive two gate enables instead of 120 load enables.
    wire issue_stack_clock;
    wire fetch_stack_clock;

    clock_gate issue_stack_clock_gate (
        .clock       (clock),
        .enable      (host_start | issued),
        .test_enable (scan_enable),
        .gated_clock (issue_stack_clock)
    );

    clock_gate fetch_stack_clock_gate (
        .clock       (clock),
        .enable      (host_start | restart | (fetch & loop_end_hit)),
        .test_enable (scan_enable),
        .gated_clock (fetch_stack_clock)
    );

    always @(posedge issue_stack_clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_level_valid <= 4'd0;
            issue_start       <= 40'd0;
            issue_end         <= 40'd0;
            issue_count       <= 40'd0;
            issue_more        <= 1'b0;
        end else if (host_start) begin
            issue_level_valid <= 4'd0;
        end else begin
            issue_level_valid <= next_issue_valid;
            issue_start       <= next_issue_start;
            issue_end         <= next_issue_end;
            issue_count       <= next_issue_count;
            issue_more        <= next_issue_count[9:1] != 9'd0;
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
        end else if (fetch & loop_repeat) begin
            fetch_level_valid <= current_valid;
            fetch_start       <= current_start;
            fetch_end         <= current_end;
            fetch_count       <= {current_count[39:10], current_count[9:0] - 10'd1};
        end else if (fetch & loop_end_hit) begin
            fetch_level_valid <= {1'b0, current_valid[3:1]};
            fetch_start       <= {10'd0, current_start[39:10]};
            fetch_end         <= {10'd0, current_end[39:10]};
            fetch_count       <= {10'd0, current_count[39:10]};
        end else begin
            fetch_level_valid <= current_valid;
            fetch_start       <= current_start;
            fetch_end         <= current_end;
            fetch_count       <= current_count;
        end
    end

    // A fifth LOOP is found full one cycle after it leaves D3, while it is
    // in A. The finding waits in overflow_pending until the LOOP leaves E2,
    // where MOVS reads and writes STATUS, so LOOP_OVERFLOW keeps program
    // order with them through bank-conflict stalls. The four empty issue
    // cycles behind every LOOP keep a second one out of A to E2 meanwhile.
    // A new overflow wins over a clear in the same cycle.
    reg overflow_pending;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            overflow_pending <= 1'b0;
            loop_overflow    <= 1'b0;
        end else begin
            overflow_pending <= overflow | (overflow_pending & ~loop_leaves_e2);
            if (overflow_pending & loop_leaves_e2)
                loop_overflow <= 1'b1;
            else if (loop_overflow_clear)
                loop_overflow <= 1'b0;
        end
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
            if (host_halt | d3_halt)
                running <= 1'b0;
            program_counter <= fetch ? next_pc : current_pc;
        end
    end

    // The upper half counts on a carry registered one cycle ahead, which
    // keeps the 32-bit increment out of one cycle.
    reg [15:0] cycle_low;
    reg [15:0] cycle_high;
    reg        cycle_carry;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle_low   <= 16'd0;
            cycle_high  <= 16'd0;
            cycle_carry <= 1'b0;
        end else if (host_start) begin
            cycle_low   <= 16'd0;
            cycle_high  <= 16'd0;
            cycle_carry <= 1'b0;
        end else if (running) begin
            cycle_low   <= cycle_low + 16'd1;
            cycle_carry <= cycle_low == 16'hFFFE;
            if (cycle_carry)
                cycle_high <= cycle_high + 16'd1;
        end
    end

    assign cycle_count = {cycle_high, cycle_low};

    // ------------------------------------------------------------------
    // F2 and D1
    // ------------------------------------------------------------------

    // A held D1 word is kept in the skid register. The banks keep reading
    // during a hold, so the word of the fetch parked in F2 is copied from
    // its capture register in the cycle after it was parked. D1 takes
    // either copy through a registered select.
    reg        f2_valid;
    reg [9:0]  f2_pc;
    reg        f2_loop_end;
    reg        parked_valid;
    reg        parked_fresh;
    reg [9:0]  parked_pc;
    reg        parked_loop_end;
    reg [31:0] parked_word;
    reg        skid_valid;
    reg [31:0] skid_word;
    reg        word_held;

    wire [31:0] captured_word;
    wire [31:0] held_word;

    assign captured_word  = d1_pc[9] ? program_word_bank1 : program_word_bank0;
    assign held_word      = skid_valid ? skid_word : parked_word;
    assign d1_instruction = word_held ? held_word : captured_word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            f2_valid    <= 1'b0;
            f2_pc       <= 10'd0;
            f2_loop_end <= 1'b0;
        end else begin
            f2_valid <= fetch & ~host_start;
            if (fetch) begin
                f2_pc       <= current_pc;
                f2_loop_end <= loop_end_hit;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            parked_valid    <= 1'b0;
            parked_fresh    <= 1'b0;
            parked_pc       <= 10'd0;
            parked_loop_end <= 1'b0;
        end else if (restart | host_start | ~hold) begin
            parked_valid <= 1'b0;
            parked_fresh <= 1'b0;
        end else if (f2_valid) begin
            parked_valid    <= 1'b1;
            parked_fresh    <= 1'b1;
            parked_pc       <= f2_pc;
            parked_loop_end <= f2_loop_end;
        end else begin
            parked_fresh <= 1'b0;
        end
    end

    // parked word
    wire parked_clock;

    clock_gate parked_clock_gate (
        .clock       (clock),
        .enable      (parked_fresh),
        .test_enable (scan_enable),
        .gated_clock (parked_clock)
    );

    always @(posedge parked_clock or negedge reset_n) begin
        if (!reset_n)
            parked_word <= 32'd0;
        else
            parked_word <= parked_pc[9] ? program_word_bank1 : program_word_bank0;
    end

    // The skid register loads in every cycle that it is free, so its gate
    // enable comes from registers alone. Only a hold makes the copy valid.
    wire skid_clock;

    clock_gate skid_clock_gate (
        .clock       (clock),
        .enable      (d1_valid & ~skid_valid),
        .test_enable (scan_enable),
        .gated_clock (skid_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= hold & ~restart & ~host_start & (skid_valid | d1_valid);
    end

    always @(posedge skid_clock or negedge reset_n) begin
        if (!reset_n)
            skid_word <= 32'd0;
        else
            skid_word <= d1_instruction;
    end

    // word source of D1
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            word_held <= 1'b0;
        else if (restart | host_start)
            word_held <= 1'b0;
        else if (hold)
            word_held <= skid_valid | d1_valid;
        else
            word_held <= parked_valid;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            d1_valid    <= 1'b0;
            d1_pc       <= 10'd0;
            d1_loop_end <= 1'b0;
        end else if (restart | host_start) begin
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

    assign front_end_busy = f2_valid | parked_valid | d1_valid | decode_busy | issued | restart;

endmodule
