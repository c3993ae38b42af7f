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

    // AREG issued from D3
    input  wire        areg_valid,
    input  wire [1:0]  areg_kind,
    input  wire [2:0]  areg_index,
    input  wire [15:0] areg_value,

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
    // Stage A registers
    // ------------------------------------------------------------------

    reg        slot_valid;
    reg [1:0]  slot_op;
    reg        slot_memory;
    reg [2:0]  slot_pointer;
    reg [1:0]  slot_modify;
    reg [3:0]  slot_register;
    reg        slot_half;
    reg [31:0] slot_store_data;

    reg        areg_pending;
    reg [1:0]  areg_pending_kind;
    reg [2:0]  areg_pending_index;
    reg [15:0] areg_pending_value;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid         <= 1'b0;
            slot_op            <= 2'd0;
            slot_memory        <= 1'b0;
            slot_pointer       <= 3'd0;
            slot_modify        <= 2'd0;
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
            slot_modify        <= issue_modify;
            slot_register      <= issue_register;
            slot_half          <= issue_half;
            slot_store_data    <= issue_store_data;
            areg_pending       <= areg_valid;
            areg_pending_kind  <= areg_kind;
            areg_pending_index <= areg_index;
            areg_pending_value <= areg_value;
        end
    end

    // ------------------------------------------------------------------
    // Pointer, modifier and mode registers
    // ------------------------------------------------------------------

    // L bits 13:10 have no function and are not stored

    reg [9:0]  pointer  [0:7];
    reg [9:0]  modifier [0:7];
    reg [11:0] mode     [0:7];

    wire [9:0]  pointer_value  = pointer[slot_pointer];
    wire [9:0]  modifier_value = modifier[slot_pointer];
    wire [11:0] mode_value     = mode[slot_pointer];

    // ------------------------------------------------------------------
    // Post-modify step
    // ------------------------------------------------------------------

    reg [9:0] step;

    always @(*) begin
        case (slot_modify)
            2'd1:    step = 10'd1;
            2'd2:    step = 10'h3FF;
            2'd3:    step = modifier_value;
            default: step = 10'd0;
        endcase
    end

    wire [11:0] step_wide = {{2{step[9]}}, step};

    // Linear
    wire [9:0] linear_next = pointer_value + step;

    // Modulo: the block of 2^k words holding the pointer starts at base
    wire [9:0]  length      = mode_value[9:0];
    wire [9:0]  length_less = length - 10'd1;
    wire [9:0]  block_mask;

    assign block_mask[9] = (length != 10'd0) & length_less[9];
    assign block_mask[8] = (length != 10'd0) & (|length_less[9:8]);
    assign block_mask[7] = (length != 10'd0) & (|length_less[9:7]);
    assign block_mask[6] = (length != 10'd0) & (|length_less[9:6]);
    assign block_mask[5] = (length != 10'd0) & (|length_less[9:5]);
    assign block_mask[4] = (length != 10'd0) & (|length_less[9:4]);
    assign block_mask[3] = (length != 10'd0) & (|length_less[9:3]);
    assign block_mask[2] = (length != 10'd0) & (|length_less[9:2]);
    assign block_mask[1] = (length != 10'd0) & (|length_less[9:1]);
    assign block_mask[0] = (length != 10'd0) & (|length_less[9:0]);

    wire [11:0] base        = {2'b00, pointer_value & ~block_mask};
    wire [11:0] limit       = base + {2'b00, length};
    wire [11:0] moved       = {2'b00, pointer_value} + step_wide;
    wire        above_limit = ~moved[11] & (moved >= limit);
    wire        below_base  = moved[11] | (moved < base);

    reg [9:0] modulo_next;

    always @(*) begin
        if (above_limit)
            modulo_next = moved[9:0] - length;
        else if (below_base)
            modulo_next = moved[9:0] + length;
        else
            modulo_next = moved[9:0];
    end

    // Bit-reversed: the field is added in mirrored bit order, so the
    // carry runs from its top bit towards bit 0
    wire [3:0] field_width   = (mode_value[3:0] > 4'd10) ? 4'd10 : mode_value[3:0];
    wire [9:0] field_mask    = ~(10'h3FF << field_width);
    wire [9:0] field_pointer = pointer_value & field_mask;
    wire [9:0] field_step    = step & field_mask;

    wire [9:0] mirrored_pointer;
    wire [9:0] mirrored_step;
    wire [9:0] mirrored_sum;
    wire [9:0] field_sum;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : mirror
            assign mirrored_pointer[bit_index] = field_pointer[9 - bit_index];
            assign mirrored_step[bit_index]    = field_step[9 - bit_index];
            assign field_sum[bit_index]        = mirrored_sum[9 - bit_index];
        end
    endgenerate

    assign mirrored_sum = mirrored_pointer + mirrored_step;

    wire [9:0] reversed_next = (pointer_value & ~field_mask) | (field_sum & field_mask);

    // Mode select
    reg [9:0] pointer_next;

    always @(*) begin
        case (mode_value[11:10])
            2'd1:    pointer_next = modulo_next;
            2'd2:    pointer_next = reversed_next;
            default: pointer_next = linear_next;
        endcase
    end

    // ------------------------------------------------------------------
    // Register updates
    // ------------------------------------------------------------------

    wire pointer_update = slot_valid & ~hold & (slot_modify != 2'd0);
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
