// ------------------------------------------------------------------
// address_unit.v     pointer registers and post-modify addressing
// ------------------------------------------------------------------

module address_unit (
    input  wire        clock,
    input  wire        reset_n,

    // Bank stall, stage A holds
    input  wire        hold,

    // Address slot issued from D3
    input  wire        issue_valid,
    input  wire [1:0]  issue_op,
    input  wire        issue_memory,
    input  wire [2:0]  issue_pointer,
    input  wire [1:0]  issue_modify,
    input  wire [3:0]  issue_register,
    input  wire        issue_half,
    input  wire [31:0] issue_store_data,

    // Register writes landing at the end of D3, for store data
    input  wire        alu0_result_pending,
    input  wire [3:0]  alu0_result_destination,
    input  wire [31:0] alu0_result,
    input  wire        alu1_result_pending,
    input  wire [3:0]  alu1_result_destination,
    input  wire [31:0] alu1_result,
    input  wire        mac0_result_pending,
    input  wire [3:0]  mac0_result_destination,
    input  wire [31:0] mac0_result,
    input  wire        mac1_result_pending,
    input  wire [3:0]  mac1_result_destination,
    input  wire [31:0] mac1_result,

    // AREG issued from D3
    input  wire        areg_valid,
    input  wire [1:0]  areg_kind,
    input  wire [2:0]  areg_index,
    input  wire [15:0] areg_value,
    input  wire        areg_from_register,
    input  wire [3:0]  areg_source,

    // Access in stage A
    output wire        access_valid,
    output wire        access_memory,
    output wire [9:0]  access_address,
    output wire        access_write,
    output wire        access_write_low,
    output wire        access_write_high,
    output wire [31:0] access_write_data,
    output wire [3:0]  access_register
);

    // ------------------------------------------------------------------
    // Pointer, modifier and mode registers
    // ------------------------------------------------------------------

    // L bits 13:10 have no function and are not stored

    reg [9:0]  pointer  [0:7];
    reg [9:0]  modifier [0:7];
    reg [11:0] mode     [0:7];

    reg        areg_pending;
    reg [1:0]  areg_pending_kind;
    reg [2:0]  areg_pending_index;
    reg [15:0] areg_pending_value;

    // ------------------------------------------------------------------
    // D3: step and mode of the slot
    // ------------------------------------------------------------------

    // Everything that depends on M and L alone is formed in D3, so stage A
    // is left with the pointer and its adders. An AREG in stage A writes
    // its register at the end of this cycle, so its value is forwarded.
    wire forward_modifier = areg_pending & (areg_pending_kind == 2'd1) & (areg_pending_index == issue_pointer);
    wire forward_mode     = areg_pending & (areg_pending_kind == 2'd2) & (areg_pending_index == issue_pointer);

    wire [9:0]  issue_modifier = forward_modifier ? areg_pending_value[9:0] : modifier[issue_pointer];
    wire [11:0] issue_mode     = forward_mode ? {areg_pending_value[15:14], areg_pending_value[9:0]} : mode[issue_pointer];

    reg [9:0] issue_step;

    always @(*) begin
        case (issue_modify)
            2'd1:    issue_step = 10'd1;
            2'd2:    issue_step = 10'h3FF;
            2'd3:    issue_step = issue_modifier;
            default: issue_step = 10'd0;
        endcase
    end

    // Modulo: the step less and plus the length, and the mask of the low k
    // bits, where 2^k is the smallest power of two not below the length. Sums
    // modulo 1024 extend their operands by bit 9.
    wire [9:0]  issue_length    = issue_mode[9:0];
    wire [11:0] step_wide       = {{2{issue_step[9]}}, issue_step};
    wire [11:0] length_inverse  = ~{2'b00, issue_length};
    wire [11:0] length_extended = {{2{issue_length[9]}}, issue_length};

    wire [11:0] issue_step_less;
    wire [11:0] step_more_sum;

    prefix_adder #(
        .WIDTH (12)
    ) step_less_adder (
        .a        (step_wide),
        .b        (length_inverse),
        .carry_in (1'b1),
        .sum      (issue_step_less)
    );

    prefix_adder #(
        .WIDTH (12)
    ) step_more_adder (
        .a        (step_wide),
        .b        (length_extended),
        .carry_in (1'b0),
        .sum      (step_more_sum)
    );

    wire [9:0]  issue_step_more = step_more_sum[9:0];
    wire [9:0]  issue_block_mask;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : block
            assign issue_block_mask[bit_index] = issue_length > (10'd1 << bit_index);
        end
    endgenerate

    // Bit-reversed: the field mask and the step in mirrored bit order
    wire [3:0] field_width       = (issue_mode[3:0] > 4'd10) ? 4'd10 : issue_mode[3:0];
    wire [9:0] issue_field_mask  = ~(10'h3FF << field_width);
    wire [9:0] issue_field_step  = issue_step & issue_field_mask;
    wire [9:0] issue_mirror_step;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : mirror_step
            assign issue_mirror_step[bit_index] = issue_field_step[9 - bit_index];
        end
    endgenerate

    // Store data and the AREG source are read from the register file in
    // D3, so a result that is written at the end of D3 (an ALU result in E3
    // or a MAC result in E5) is taken from its register instead. The
    // younger write wins, and lane 1 wins within one instruction.
    function [32:0] forward;
        input [3:0] index;
        begin
            if (alu1_result_pending & (alu1_result_destination == index))
                forward = {1'b1, alu1_result};
            else if (alu0_result_pending & (alu0_result_destination == index))
                forward = {1'b1, alu0_result};
            else if (mac1_result_pending & (mac1_result_destination == index))
                forward = {1'b1, mac1_result};
            else if (mac0_result_pending & (mac0_result_destination == index))
                forward = {1'b1, mac0_result};
            else
                forward = 33'd0;
        end
    endfunction

    wire [32:0] store_forward = forward(issue_register);
    wire [32:0] areg_forward  = forward(areg_source);

    // ------------------------------------------------------------------
    // Stage A registers
    // ------------------------------------------------------------------

    reg        slot_valid;
    reg [1:0]  slot_op;
    reg        slot_memory;
    reg [2:0]  slot_pointer;
    reg        slot_update;
    reg [1:0]  slot_mode;
    reg [9:0]  slot_step;
    reg [11:0] slot_step_less;
    reg [9:0]  slot_step_more;
    reg [9:0]  slot_block_mask;
    reg [9:0]  slot_field_mask;
    reg [9:0]  slot_mirror_step;
    reg [3:0]  slot_register;
    reg        slot_half;
    reg [31:0] slot_store_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid         <= 1'b0;
            slot_op            <= 2'd0;
            slot_memory        <= 1'b0;
            slot_pointer       <= 3'd0;
            slot_update        <= 1'b0;
            slot_mode          <= 2'd0;
            slot_step          <= 10'd0;
            slot_step_less     <= 12'd0;
            slot_step_more     <= 10'd0;
            slot_block_mask    <= 10'd0;
            slot_field_mask    <= 10'd0;
            slot_mirror_step   <= 10'd0;
            slot_register      <= 4'd0;
            slot_half          <= 1'b0;
            slot_store_data    <= 32'd0;
            areg_pending       <= 1'b0;
            areg_pending_kind  <= 2'd0;
            areg_pending_index <= 3'd0;
            areg_pending_value <= 16'd0;
        end else if (!hold) begin
            slot_valid         <= issue_valid & (issue_op != 2'd0);
            slot_op            <= issue_op;
            slot_memory        <= issue_memory;
            slot_pointer       <= issue_pointer;
            slot_update        <= issue_modify != 2'd0;
            slot_mode          <= issue_mode[11:10];
            slot_step          <= issue_step;
            slot_step_less     <= issue_step_less;
            slot_step_more     <= issue_step_more;
            slot_block_mask    <= issue_block_mask;
            slot_field_mask    <= issue_field_mask;
            slot_mirror_step   <= issue_mirror_step;
            slot_register      <= issue_register;
            slot_half          <= issue_half;
            slot_store_data    <= store_forward[32] ? store_forward[31:0] : issue_store_data;
            areg_pending       <= areg_valid;
            areg_pending_kind  <= areg_kind;
            areg_pending_index <= areg_index;
            areg_pending_value <= (areg_from_register & areg_forward[32]) ? areg_forward[15:0] : areg_value;
        end
    end

    // ------------------------------------------------------------------
    // A: post-modify
    // ------------------------------------------------------------------

    wire [9:0]  pointer_value = pointer[slot_pointer];
    wire [11:0] pointer_wide  = {{2{pointer_value[9]}}, pointer_value};
    wire [11:0] step_slot     = {{2{slot_step[9]}}, slot_step};

    // Linear
    wire [11:0] linear_sum;

    prefix_adder #(
        .WIDTH (12)
    ) linear_adder (
        .a        (pointer_wide),
        .b        (step_slot),
        .carry_in (1'b0),
        .sum      (linear_sum)
    );

    wire [9:0]  linear_next = linear_sum[9:0];

    // Modulo. With the offset o of the pointer in its block, P + d is at
    // or above the block start plus the length when o + d - n >= 0, and
    // below the block start when o + d < 0. Both sums and all three
    // results are formed side by side from the pointer.
    wire [11:0] offset = {2'b00, pointer_value & slot_block_mask};

    wire [11:0] offset_less_sum;
    wire [11:0] offset_step_sum;

    prefix_adder #(
        .WIDTH (12)
    ) offset_less_adder (
        .a        (offset),
        .b        (slot_step_less),
        .carry_in (1'b0),
        .sum      (offset_less_sum)
    );

    prefix_adder #(
        .WIDTH (12)
    ) offset_step_adder (
        .a        (offset),
        .b        (step_slot),
        .carry_in (1'b0),
        .sum      (offset_step_sum)
    );

    wire        above_limit = ~offset_less_sum[11];
    wire        below_base  = offset_step_sum[11];

    wire [11:0] less_slot = {{2{slot_step_less[9]}}, slot_step_less[9:0]};
    wire [11:0] more_slot = {{2{slot_step_more[9]}}, slot_step_more};

    wire [11:0] pointer_less_sum;
    wire [11:0] pointer_more_sum;

    prefix_adder #(
        .WIDTH (12)
    ) pointer_less_adder (
        .a        (pointer_wide),
        .b        (less_slot),
        .carry_in (1'b0),
        .sum      (pointer_less_sum)
    );

    prefix_adder #(
        .WIDTH (12)
    ) pointer_more_adder (
        .a        (pointer_wide),
        .b        (more_slot),
        .carry_in (1'b0),
        .sum      (pointer_more_sum)
    );

    wire [9:0]  pointer_less = pointer_less_sum[9:0];
    wire [9:0]  pointer_more = pointer_more_sum[9:0];

    wire [9:0] modulo_next = above_limit ? pointer_less
                           : below_base  ? pointer_more
                           : linear_next;

    // Bit-reversed: the field is added in mirrored bit order, so the
    // carry runs from its top bit towards bit 0
    wire [9:0] field_pointer = pointer_value & slot_field_mask;
    wire [9:0] mirrored_pointer;
    wire [9:0] mirrored_sum;
    wire [9:0] field_sum;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : mirror
            assign mirrored_pointer[bit_index] = field_pointer[9 - bit_index];
            assign field_sum[bit_index]        = mirrored_sum[9 - bit_index];
        end
    endgenerate

    wire [11:0] mirrored_pointer_wide = {{2{mirrored_pointer[9]}}, mirrored_pointer};
    wire [11:0] mirrored_step_wide    = {{2{slot_mirror_step[9]}}, slot_mirror_step};

    wire [11:0] mirrored_total;

    prefix_adder #(
        .WIDTH (12)
    ) mirrored_adder (
        .a        (mirrored_pointer_wide),
        .b        (mirrored_step_wide),
        .carry_in (1'b0),
        .sum      (mirrored_total)
    );

    assign mirrored_sum = mirrored_total[9:0];

    wire [9:0] reversed_next = (pointer_value & ~slot_field_mask) | (field_sum & slot_field_mask);

    // Mode select
    reg [9:0] pointer_next;

    always @(*) begin
        case (slot_mode)
            2'd1:    pointer_next = modulo_next;
            2'd2:    pointer_next = reversed_next;
            default: pointer_next = linear_next;
        endcase
    end

    // ------------------------------------------------------------------
    // Register updates
    // ------------------------------------------------------------------

    wire pointer_update = slot_valid & ~hold & slot_update;
    wire areg_update    = areg_pending & ~hold;

    integer index;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                pointer[index]  <= 10'd0;
                modifier[index] <= 10'd0;
                mode[index]     <= 12'd0;
            end
        end else begin
            if (pointer_update)
                pointer[slot_pointer] <= pointer_next;
            if (areg_update & (areg_pending_kind == 2'd0))
                pointer[areg_pending_index] <= areg_pending_value[9:0];
            if (areg_update & (areg_pending_kind == 2'd1))
                modifier[areg_pending_index] <= areg_pending_value[9:0];
            if (areg_update & (areg_pending_kind == 2'd2))
                mode[areg_pending_index] <= {areg_pending_value[15:14], areg_pending_value[9:0]};
        end
    end

    // ------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------

    wire store_word = (slot_op == 2'd2);
    wire store_half = (slot_op == 2'd3);

    assign access_valid      = slot_valid & ~hold;
    assign access_memory     = slot_memory;
    assign access_address    = pointer_value;
    assign access_write      = slot_op[1];
    assign access_write_low  = store_word | (store_half & ~slot_half);
    assign access_write_high = store_word | (store_half & slot_half);
    assign access_write_data = store_half ? {slot_store_data[15:0], slot_store_data[15:0]} : slot_store_data;
    assign access_register   = slot_register;

endmodule
