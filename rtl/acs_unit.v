// ------------------------------------------------------------------
// acs_unit.v     add-compare-select unit of the trellis decoder
// ------------------------------------------------------------------

module acs_unit #(
    parameter ACS_BUTTERFLIES = 4
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,

    // step inputs from the ALU lanes
    input  wire        step_valid_0,
    input  wire [31:0] step_word_0,
    input  wire        step_valid_1,
    input  wire [31:0] step_word_1,

    // special registers
    input  wire        control_write,
    input  wire        table_write,
    input  wire [31:0] write_data,
    input  wire        overrun_clear,
    output wire        overrun,
    output wire        busy,
    output wire [31:0] steps,
    output wire [31:0] cycles,

    // survivor memory port A
    output wire        survivor_write_enable,
    output wire [7:0]  survivor_write_address,
    output wire [15:0] survivor_write_data
);

    localparam PHASES      = 8 / ACS_BUTTERFLIES;
    localparam PHASE_BITS  = (PHASES == 4) ? 2 : 1;
    localparam GROUP_BITS  = 32 * ACS_BUTTERFLIES;
    localparam HELD_GROUPS = PHASES - 1;

    localparam integer LAST_PHASE_INDEX = PHASES - 1;

    localparam [PHASE_BITS-1:0] LAST_PHASE = LAST_PHASE_INDEX[PHASE_BITS-1:0];
    localparam [3:0]            GROUP_SIZE = ACS_BUTTERFLIES[3:0];

    genvar index;

    // ------------------------------------------------------------------
    // clock gates
    // ------------------------------------------------------------------

    wire unit_clock;
    wire unit_clock_enable;
    wire metric_clock;
    wire metric_clock_enable;
    wire start;
    wire step_done;
    reg  recursion_valid;

    wire busy_state;

    assign unit_clock_enable = busy_state | step_valid_0 | step_valid_1 | control_write | table_write | overrun_clear;

    clock_gate unit_clock_gate (
        .clock       (clock),
        .enable      (unit_clock_enable),
        .test_enable (scan_enable),
        .gated_clock (unit_clock)
    );

    // The path metrics take their own gate, so they need no hold multiplexer in the recursion.
    assign metric_clock_enable = (PHASES == 1) ? (step_done | start) : (recursion_valid | start);

    clock_gate metric_clock_gate (
        .clock       (clock),
        .enable      (metric_clock_enable),
        .test_enable (scan_enable),
        .gated_clock (metric_clock)
    );

    // ------------------------------------------------------------------
    // control and tables
    // ------------------------------------------------------------------

    reg         equalizer_mode;
    reg [31:0]  labels;
    wire [255:0] expected_values;

    assign start = control_write & write_data[1];

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            equalizer_mode <= 1'b0;
        end else if (control_write) begin
            equalizer_mode <= write_data[0];
        end
    end

    generate
        for (index = 0; index < 16; index = index + 1) begin : table_entry
            wire       expected_clock;
            wire       expected_write;
            reg [15:0] expected_value;

            always @(posedge unit_clock or negedge reset_n) begin
                if (!reset_n) begin
                    labels[2*index +: 2] <= 2'd0;
                end else if (table_write && write_data[20:16] == index) begin
                    labels[2*index +: 2] <= write_data[1:0];
                end
            end

            // Each expected value has its own gate instead of 16 hold multiplexers.
            assign expected_write = table_write & (write_data[20:16] == index + 16);

            clock_gate expected_clock_gate (
                .clock       (clock),
                .enable      (expected_write),
                .test_enable (scan_enable),
                .gated_clock (expected_clock)
            );

            always @(posedge expected_clock or negedge reset_n) begin
                if (!reset_n) begin
                    expected_value <= 16'd0;
                end else begin
                    expected_value <= write_data[15:0];
                end
            end

            assign expected_values[16*index +: 16] = expected_value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // input queue
    // ------------------------------------------------------------------

    wire [127:0] queue_words;
    reg  [1:0]   queue_read_pointer;
    reg  [1:0]   queue_write_pointer;
    reg  [2:0]   queue_count;
    reg          overrun_flag;
    reg          metric_active;
    reg  [PHASE_BITS-1:0] metric_phase;

    wire         metric_last;
    wire         queue_pop;
    wire [2:0]   queue_space;
    wire         accept_0;
    wire         accept_1;
    wire [1:0]   second_pointer;
    wire [2:0]   accepted;
    wire         dropped;
    wire [31:0]  queue_head;

    assign metric_last = metric_phase == LAST_PHASE;

    // A pop in the same cycle frees its entry for an arriving word.
    assign queue_pop = (queue_count != 3'd0) & (~metric_active | metric_last);
    assign queue_space = 3'd4 - queue_count + {2'd0, queue_pop};

    assign accept_0 = step_valid_0 & (queue_space != 3'd0);
    assign accept_1 = step_valid_1 & (queue_space > {2'd0, accept_0});
    assign second_pointer = queue_write_pointer + {1'b0, accept_0};
    assign accepted = {2'd0, accept_0} + {2'd0, accept_1};
    assign dropped = (step_valid_0 & ~accept_0) | (step_valid_1 & ~accept_1);

    generate
        for (index = 0; index < 4; index = index + 1) begin : queue_entry
            wire       entry_clock;
            wire       first_lane;
            wire       entry_write;
            reg [31:0] entry_word;

            assign first_lane = accept_0 & (queue_write_pointer == index);
            assign entry_write = first_lane | (accept_1 & (second_pointer == index));

            clock_gate entry_clock_gate (
                .clock       (clock),
                .enable      (entry_write),
                .test_enable (scan_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock or negedge reset_n) begin
                if (!reset_n) begin
                    entry_word <= 32'd0;
                end else begin
                    entry_word <= first_lane ? step_word_0 : step_word_1;
                end
            end

            assign queue_words[32*index +: 32] = entry_word;
        end
    endgenerate

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_read_pointer <= 2'd0;
            queue_write_pointer <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_read_pointer <= queue_read_pointer + {1'b0, queue_pop};
            queue_write_pointer <= queue_write_pointer + accepted[1:0];
            queue_count <= queue_count + accepted - {2'd0, queue_pop};
        end
    end

    // Set wins over a clear in the same cycle, so no drop goes unseen.
    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            overrun_flag <= 1'b0;
        end else if (dropped) begin
            overrun_flag <= 1'b1;
        end else if (overrun_clear) begin
            overrun_flag <= 1'b0;
        end
    end

    assign overrun = overrun_flag;
    assign queue_head = queue_words[32*queue_read_pointer +: 32];

    // ------------------------------------------------------------------
    // step word
    // ------------------------------------------------------------------

    // The code sums of a step are formed as its word leaves the queue.
    wire [16:0] soft_sum;
    wire [16:0] soft_difference;
    wire [11:0] code_sum_next;
    wire [11:0] code_difference_next;
    wire        word_clock;

    reg  [11:0] code_sum;
    reg  [11:0] code_difference;
    reg  [15:0] step_sample;

    assign soft_sum = {queue_head[31], queue_head[31:16]} + {queue_head[15], queue_head[15:0]};
    assign soft_difference = {queue_head[31], queue_head[31:16]} - {queue_head[15], queue_head[15:0]};

    metric_saturate #(
        .WIDTH (17)
    ) sum_saturate (
        .value  (soft_sum),
        .metric (code_sum_next)
    );

    metric_saturate #(
        .WIDTH (17)
    ) difference_saturate (
        .value  (soft_difference),
        .metric (code_difference_next)
    );

    clock_gate word_clock_gate (
        .clock       (clock),
        .enable      (queue_pop),
        .test_enable (scan_enable),
        .gated_clock (word_clock)
    );

    always @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            code_sum <= 12'd0;
            code_difference <= 12'd0;
            step_sample <= 16'd0;
        end else begin
            code_sum <= code_sum_next;
            code_difference <= code_difference_next;
            step_sample <= queue_head[15:0];
        end
    end

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            metric_active <= 1'b0;
            metric_phase <= {PHASE_BITS{1'b0}};
        end else if (queue_pop) begin
            metric_active <= 1'b1;
            metric_phase <= {PHASE_BITS{1'b0}};
        end else if (metric_active) begin
            metric_active <= ~metric_last;
            metric_phase <= metric_last ? {PHASE_BITS{1'b0}} : metric_phase + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // branch metrics
    // ------------------------------------------------------------------

    wire [47:0]                   code_metrics;
    wire [12*ACS_BUTTERFLIES-1:0] lower_metric_next;
    wire [12*ACS_BUTTERFLIES-1:0] upper_metric_next;

    // by label (c0 c1): u + v, u - v, v - u, -u - v
    assign code_metrics[11:0] = code_sum;
    assign code_metrics[23:12] = code_difference;
    assign code_metrics[35:24] = 12'd0 - code_difference;
    assign code_metrics[47:36] = 12'd0 - code_sum;

    generate
        for (index = 0; index < ACS_BUTTERFLIES; index = index + 1) begin : source_pair
            localparam [3:0] OFFSET = index;

            wire [3:0] lower_state;
            wire [3:0] upper_state;

            assign lower_state = metric_phase * GROUP_SIZE + OFFSET;
            assign upper_state = lower_state + 4'd8;

            branch_metric lower_metric (
                .equalizer_mode  (equalizer_mode),
                .label           (labels[2*lower_state +: 2]),
                .expected        (expected_values[16*lower_state +: 16]),
                .sample          (step_sample),
                .code_metrics    (code_metrics),
                .metric          (lower_metric_next[12*index +: 12])
            );

            branch_metric upper_metric (
                .equalizer_mode  (equalizer_mode),
                .label           (labels[2*upper_state +: 2]),
                .expected        (expected_values[16*upper_state +: 16]),
                .sample          (step_sample),
                .code_metrics    (code_metrics),
                .metric          (upper_metric_next[12*index +: 12])
            );
        end
    endgenerate

    reg  [12*ACS_BUTTERFLIES-1:0] lower_metrics;
    reg  [12*ACS_BUTTERFLIES-1:0] upper_metrics;
    reg  [PHASE_BITS-1:0]         recursion_phase;

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            lower_metrics <= {12*ACS_BUTTERFLIES{1'b0}};
            upper_metrics <= {12*ACS_BUTTERFLIES{1'b0}};
            recursion_valid <= 1'b0;
            recursion_phase <= {PHASE_BITS{1'b0}};
        end else begin
            lower_metrics <= lower_metric_next;
            upper_metrics <= upper_metric_next;
            recursion_valid <= metric_active;
            recursion_phase <= metric_phase;
        end
    end

    // ------------------------------------------------------------------
    // recursion
    // ------------------------------------------------------------------

    reg  [255:0]          path_metrics;
    wire [GROUP_BITS-1:0] group_metrics;
    wire [2*ACS_BUTTERFLIES-1:0] group_decisions;
    wire [255:0]          path_metrics_next;
    wire [255:0]          slots_next;
    wire [255:0]          slots_start;
    wire [255:0]          slots_rotated;
    wire [15:0]           decisions_next;

    assign step_done = recursion_valid & (recursion_phase == LAST_PHASE);

    // The path metrics are held in slots of one phase each (lower states, then upper states),
    // and slot 0 feeds the butterflies. The slots rotate between phases, so no phase
    // multiplexer sits in front of the adders.
    generate
        for (index = 0; index < 16; index = index + 1) begin : slot_map
            localparam integer SLOT = (index % 8) / ACS_BUTTERFLIES;
            localparam integer LANE = (index % 8) % ACS_BUTTERFLIES;
            localparam integer BASE = SLOT * GROUP_BITS + (index / 8) * 16 * ACS_BUTTERFLIES + 16 * LANE;

            assign slots_next[BASE +: 16] = path_metrics_next[16*index +: 16];
            assign slots_start[BASE +: 16] = (index == 0 || write_data[2]) ? 16'h0000 : 16'hE000;
        end
    endgenerate

    generate
        if (PHASES == 1) begin : rotate_none
            assign slots_rotated = path_metrics;
        end else begin : rotate
            assign slots_rotated = {path_metrics[GROUP_BITS-1:0], path_metrics[255:GROUP_BITS]};
        end
    endgenerate

    generate
        for (index = 0; index < ACS_BUTTERFLIES; index = index + 1) begin : butterfly
            wire [15:0] lower_path;
            wire [15:0] upper_path;
            wire [15:0] lower_branch;
            wire [15:0] upper_branch;
            wire [15:0] lower_even;
            wire [15:0] upper_even;
            wire [15:0] lower_odd;
            wire [15:0] upper_odd;

            (* keep *)
            wire        tie_in_even;

            (* keep *)
            wire        tie_in_odd;

            assign lower_path = path_metrics[16*index +: 16];
            assign upper_path = path_metrics[16*ACS_BUTTERFLIES + 16*index +: 16];
            assign lower_branch = {{4{lower_metrics[12*index+11]}}, lower_metrics[12*index +: 12]};
            assign upper_branch = {{4{upper_metrics[12*index+11]}}, upper_metrics[12*index +: 12]};

            // new bit 0
            assign lower_even = lower_path + lower_branch;
            assign upper_even = upper_path + upper_branch;

            (* keep *)
            tie_low tie_low_even (
                .low (tie_in_even)
            );

            compare_select select_even (
                .lower    (lower_even),
                .upper    (upper_even),
                .tie_in   (tie_in_even),
                .selected (group_metrics[32*index +: 16]),
                .decision (group_decisions[2*index])
            );

            // new bit 1
            assign lower_odd = lower_path - lower_branch;
            assign upper_odd = upper_path - upper_branch;

            (* keep *)
            tie_low tie_low_odd (
                .low (tie_in_odd)
            );

            compare_select select_odd (
                .lower    (lower_odd),
                .upper    (upper_odd),
                .tie_in   (tie_in_odd),
                .selected (group_metrics[32*index + 16 +: 16]),
                .decision (group_decisions[2*index + 1])
            );
        end
    endgenerate

    // Groups of earlier phases wait in a shift register and join the last group at the step's end.
    generate
        if (HELD_GROUPS == 0) begin : held_none
            assign path_metrics_next = group_metrics;
            assign decisions_next = group_decisions;
        end else begin : held
            reg [GROUP_BITS*HELD_GROUPS-1:0]        held_metrics;
            reg [2*ACS_BUTTERFLIES*HELD_GROUPS-1:0] held_decisions;

            if (HELD_GROUPS == 1) begin : shift_one
                always @(posedge unit_clock or negedge reset_n) begin
                    if (!reset_n) begin
                        held_metrics <= {GROUP_BITS{1'b0}};
                        held_decisions <= {2*ACS_BUTTERFLIES{1'b0}};
                    end else begin
                        held_metrics <= group_metrics;
                        held_decisions <= group_decisions;
                    end
                end
            end else begin : shift_many
                always @(posedge unit_clock or negedge reset_n) begin
                    if (!reset_n) begin
                        held_metrics <= {GROUP_BITS*HELD_GROUPS{1'b0}};
                        held_decisions <= {2*ACS_BUTTERFLIES*HELD_GROUPS{1'b0}};
                    end else begin
                        held_metrics <= {group_metrics, held_metrics[GROUP_BITS*HELD_GROUPS-1:GROUP_BITS]};
                        held_decisions <= {group_decisions, held_decisions[2*ACS_BUTTERFLIES*HELD_GROUPS-1:2*ACS_BUTTERFLIES]};
                    end
                end
            end

            assign path_metrics_next = {group_metrics, held_metrics};
            assign decisions_next = {group_decisions, held_decisions};
        end
    endgenerate

    // Start loads state 0 with 0 and the others with -8192, or all with 0.
    always @(posedge metric_clock or negedge reset_n) begin
        if (!reset_n) begin
            path_metrics <= 256'd0;
        end else if (start) begin
            path_metrics <= slots_start;
        end else if (step_done) begin
            path_metrics <= slots_next;
        end else begin
            path_metrics <= slots_rotated;
        end
    end

    // ------------------------------------------------------------------
    // decision write and counters
    // ------------------------------------------------------------------

    reg        decision_valid;
    reg [15:0] decision_word;
    reg [31:0] step_count;
    reg [31:0] cycle_count;

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            decision_valid <= 1'b0;
            decision_word <= 16'd0;
        end else begin
            decision_valid <= step_done;
            decision_word <= decisions_next;
        end
    end

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            step_count <= 32'd0;
        end else if (start) begin
            step_count <= 32'd0;
        end else if (decision_valid) begin
            step_count <= step_count + 32'd1;
        end
    end

    always @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle_count <= 32'd0;
        end else if (start) begin
            cycle_count <= 32'd0;
        end else if (recursion_valid) begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    assign busy_state = (queue_count != 3'd0) | metric_active | recursion_valid | decision_valid;

    assign busy = busy_state;
    assign steps = step_count;
    assign cycles = cycle_count;

    assign survivor_write_enable = decision_valid;
    assign survivor_write_address = step_count[7:0];
    assign survivor_write_data = decision_word;

    // ------------------------------------------------------------------
    // spare cells
    // ------------------------------------------------------------------

    acs_spare_island #(
        .TIE_HIGH_CELLS (2 * ACS_BUTTERFLIES)
    ) acs_spare_island (
        .clock (clock)
    );

endmodule
