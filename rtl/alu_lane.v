// ------------------------------------------------------------------
// alu_lane.v     ALU and shift lane, E2 and E3 stages
// ------------------------------------------------------------------

module alu_lane (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        advance,

    // E2 operands, registered at the end of B
    input  wire        valid,
    input  wire [5:0]  operation,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    input  wire [3:0]  destination,

    // special register access through this lane, in E2
    input  wire        special_read,
    input  wire        special_write,
    input  wire [31:0] special_data,

    // register write, end of E3, and operand bypass
    output wire [31:0] result,
    output wire [3:0]  result_destination,
    output wire        result_valid,
    output wire        result_pending,

    // predicate flag write, end of E2
    output wire [2:0]  flag_index,
    output reg         flag_value,
    output wire        flag_valid,

    // ACS input word
    output wire [31:0] acs_input_data,
    output wire        acs_input_valid
);

    localparam OPERATION_MOV   = 6'd0;
    localparam OPERATION_ADD   = 6'd1;
    localparam OPERATION_SUB   = 6'd2;
    localparam OPERATION_ADDS  = 6'd3;
    localparam OPERATION_SUBS  = 6'd4;
    localparam OPERATION_AND   = 6'd5;
    localparam OPERATION_OR    = 6'd6;
    localparam OPERATION_XOR   = 6'd7;
    localparam OPERATION_SHL   = 6'd8;
    localparam OPERATION_SHR   = 6'd9;
    localparam OPERATION_ASR   = 6'd10;
    localparam OPERATION_SHLS  = 6'd11;
    localparam OPERATION_NORM  = 6'd12;
    localparam OPERATION_RND   = 6'd13;
    localparam OPERATION_SAT16 = 6'd14;
    localparam OPERATION_ABS   = 6'd15;
    localparam OPERATION_NEG   = 6'd16;
    localparam OPERATION_EXTH  = 6'd17;
    localparam OPERATION_EXTL  = 6'd18;
    localparam OPERATION_PACK  = 6'd19;
    localparam OPERATION_MIN   = 6'd20;
    localparam OPERATION_MAX   = 6'd21;
    localparam OPERATION_ACSIN = 6'd30;

    // ------------------------------------------------------------------
    // Prefix OR tree
    // ------------------------------------------------------------------

    // OR of bits 0 to i at each position i, levels 1 to 3 and then 4 and 5
    function [31:0] any_lower;
        input [31:0] bits;
        reg   [31:0] partial;
        reg   [31:0] next_partial;
        integer      level;
        integer      position;
        begin
            partial = bits;
            for (level = 0; level < 3; level = level + 1) begin
                next_partial = partial;
                for (position = 1 << level; position < 32; position = position + 1)
                    next_partial[position] = partial[position] | partial[position - (1 << level)];
                partial = next_partial;
            end
            any_lower = partial;
        end
    endfunction

    function [31:0] any_upper;
        input [31:0] bits;
        reg   [31:0] partial;
        reg   [31:0] next_partial;
        integer      level;
        integer      position;
        begin
            partial = bits;
            for (level = 3; level < 5; level = level + 1) begin
                next_partial = partial;
                for (position = 1 << level; position < 32; position = position + 1)
                    next_partial[position] = partial[position] | partial[position - (1 << level)];
                partial = next_partial;
            end
            any_upper = partial;
        end
    endfunction

    // ------------------------------------------------------------------
    // Adder and subtractor
    // ------------------------------------------------------------------

    // Both are built, so that no function decode reaches a carry chain.
    wire [32:0] extended_a = {operand_a[31], operand_a};
    wire [32:0] extended_b = {operand_b[31], operand_b};
    wire [32:0] inverted_b = ~extended_b;

    wire [32:0] sum;
    wire [32:0] difference;

    prefix_adder #(
        .WIDTH (33)
    ) sum_adder (
        .a        (extended_a),
        .b        (extended_b),
        .carry_in (1'b0),
        .sum      (sum)
    );

    prefix_adder #(
        .WIDTH (33)
    ) difference_adder (
        .a        (extended_a),
        .b        (inverted_b),
        .carry_in (1'b1),
        .sum      (difference)
    );

    wire        sum_overflow        = sum[32] ^ sum[31];
    wire        difference_overflow = difference[32] ^ difference[31];

    wire [31:0] saturated_sum        = sum_overflow ? {sum[32], {31{~sum[32]}}} : sum[31:0];
    wire [31:0] saturated_difference = difference_overflow ? {difference[32], {31{~difference[32]}}} : difference[31:0];

    // 33-bit difference, so its sign is the signed compare
    wire is_compare = operation[5:3] == 3'b011;
    wire less       = difference[32];
    wire equal      = operand_a == operand_b;

    wire [31:0] minimum = less ? operand_a : operand_b;
    wire [31:0] maximum = less ? operand_b : operand_a;

    // ------------------------------------------------------------------
    // Leading sign bits, for NORM and the SHLS overflow test
    // ------------------------------------------------------------------

    // Count the leading zeros of the sign-folded bits 30:0, with a one
    // appended so that the count stops at 31 (0 and -1 both give 31).
    wire [31:0] folded = {operand_a[30:0] ^ {31{operand_a[31]}}, 1'b1};

    wire [7:0] nibble_nonzero;
    wire [1:0] nibble_count [0:7];

    genvar nibble;
    generate
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin : nibble_counter
            wire [3:0] bits = folded[4*nibble +: 4];

            assign nibble_nonzero[nibble] = |bits;
            assign nibble_count[nibble]   = bits[3] ? 2'd0
                                          : bits[2] ? 2'd1
                                          : bits[1] ? 2'd2
                                          : 2'd3;
        end
    endgenerate

    reg [4:0] sign_bits;

    always @(*) begin
        casez (nibble_nonzero)
            8'b1???????: sign_bits = {3'd0, nibble_count[7]};
            8'b01??????: sign_bits = {3'd1, nibble_count[6]};
            8'b001?????: sign_bits = {3'd2, nibble_count[5]};
            8'b0001????: sign_bits = {3'd3, nibble_count[4]};
            8'b00001???: sign_bits = {3'd4, nibble_count[3]};
            8'b000001??: sign_bits = {3'd5, nibble_count[2]};
            8'b0000001?: sign_bits = {3'd6, nibble_count[1]};
            default:     sign_bits = {3'd7, nibble_count[0]};
        endcase
    end

    wire        operand_a_zero = operand_a == 32'd0;
    wire [31:0] normalize      = operand_a_zero ? 32'd0 : {27'd0, sign_bits};

    // ------------------------------------------------------------------
    // Barrel shifters
    // ------------------------------------------------------------------

    // Separate left and right shifters steered by the count alone, so the
    // function decode only picks their results.
    wire [5:0] count         = operand_b[5:0];
    wire       saturating    = operation == OPERATION_SHLS;
    wire       arithmetic    = (operation == OPERATION_ASR) | saturating;
    wire       shift_fill    = arithmetic & operand_a[31];
    wire       shift_beyond  = count[5] & ~saturating;

    wire [31:0] shifted_left = count[5] ? 32'd0 : operand_a << count[4:0];

    // A negative SHLS count c shifts right by ~c + 1. The extra position
    // is taken ahead of the shifter, which then sees ~c.
    wire [31:0] right_input  = count[5] ? {shift_fill, operand_a[31:1]} : operand_a;
    wire [4:0]  right_amount = count[5] ? ~count[4:0] : count[4:0];
    wire [31:0] right_output = right_input >> right_amount;
    wire [31:0] fill_mask    = ~(32'hFFFF_FFFF >> right_amount);

    // counts of 32 and more leave only the fill
    wire [31:0] shifted_right = shift_beyond ? {32{shift_fill}} : right_output | ({32{shift_fill}} & fill_mask);

    // L_shl saturates when a sign bit would be shifted out
    wire        shift_overflow  = count[4:0] > sign_bits;
    wire [31:0] saturated_left  = shift_overflow ? {operand_a[31], {31{~operand_a[31]}}} : shifted_left;
    wire [31:0] saturated_shift = count[5] ? shifted_right : saturated_left;

    // ------------------------------------------------------------------
    // Single-operand saturating functions
    // ------------------------------------------------------------------

    wire        round_overflow = operand_a[31:15] == 17'h0FFFF;
    wire [15:0] round_sum      = operand_a[31:16] + {15'd0, operand_a[15]};
    wire [15:0] rounded        = round_overflow ? 16'h7FFF : round_sum;

    wire        fits_half      = (operand_a[31:15] == 17'h00000) | (operand_a[31:15] == 17'h1FFFF);
    wire [31:0] saturated_half = fits_half ? operand_a : {{17{operand_a[31]}}, {15{~operand_a[31]}}};

    // Two's complement negation inverts every bit above the lowest one.
    // The OR of the bits below each position is a prefix tree, kept at
    // its middle level like the carry trees.
    (* keep *)
    wire [31:0] lower_ones_partial = any_lower(operand_a);
    wire [31:0] lower_ones         = any_upper(lower_ones_partial);

    wire        operand_a_minimum = operand_a == 32'h8000_0000;
    wire [31:0] negated           = operand_a ^ {lower_ones[30:0], 1'b0};
    wire [31:0] saturated_negate  = operand_a_minimum ? 32'h7FFF_FFFF : negated;
    wire [31:0] absolute          = operand_a[31] ? saturated_negate : operand_a;

    // ------------------------------------------------------------------
    // Result selection
    // ------------------------------------------------------------------

    reg [31:0] lane_result;

    always @(*) begin
        case (operation)
            OPERATION_MOV:   lane_result = operand_a;
            OPERATION_ADD:   lane_result = sum[31:0];
            OPERATION_SUB:   lane_result = difference[31:0];
            OPERATION_ADDS:  lane_result = saturated_sum;
            OPERATION_SUBS:  lane_result = saturated_difference;
            OPERATION_AND:   lane_result = operand_a & operand_b;
            OPERATION_OR:    lane_result = operand_a | operand_b;
            OPERATION_XOR:   lane_result = operand_a ^ operand_b;
            OPERATION_SHL:   lane_result = shifted_left;
            OPERATION_SHR:   lane_result = shifted_right;
            OPERATION_ASR:   lane_result = shifted_right;
            OPERATION_SHLS:  lane_result = saturated_shift;
            OPERATION_NORM:  lane_result = normalize;
            OPERATION_RND:   lane_result = {{16{rounded[15]}}, rounded};
            OPERATION_SAT16: lane_result = saturated_half;
            OPERATION_ABS:   lane_result = absolute;
            OPERATION_NEG:   lane_result = saturated_negate;
            OPERATION_EXTH:  lane_result = {{16{operand_a[31]}}, operand_a[31:16]};
            OPERATION_EXTL:  lane_result = {{16{operand_a[15]}}, operand_a[15:0]};
            OPERATION_PACK:  lane_result = {operand_a[15:0], operand_b[15:0]};
            OPERATION_MIN:   lane_result = minimum;
            OPERATION_MAX:   lane_result = maximum;
            default:         lane_result = operand_a;
        endcase
    end

    always @(*) begin
        case (operation[2:0])
            3'd0:    flag_value = equal;
            3'd1:    flag_value = ~equal;
            3'd2:    flag_value = less;
            3'd3:    flag_value = less | equal;
            3'd4:    flag_value = ~less & ~equal;
            default: flag_value = ~less;
        endcase
    end

    // ------------------------------------------------------------------
    // Write enables
    // ------------------------------------------------------------------

    wire writes_register = operation <= OPERATION_MAX;
    wire writes_flag     = is_compare & (operation[2:1] != 2'b11);

    // A special-register read writes its value in place of the result,
    // and a special-register write leaves the register file alone.
    wire        e2_write  = valid & ~special_write & (writes_register | special_read);
    wire [31:0] e2_result = special_read ? special_data : lane_result;

    assign flag_index = destination[2:0];
    assign flag_valid = valid & advance & writes_flag;

    assign acs_input_data  = operand_a;
    assign acs_input_valid = valid & advance & (operation == OPERATION_ACSIN);

    // ------------------------------------------------------------------
    // E3: register write
    // ------------------------------------------------------------------

    // The result is registered before the register file, so the write-port
    // multiplexer is not on the ALU path. The operands take it through
    // their bypass while it waits here.
    wire gated_clock;
    reg  e3_valid;
    reg  [3:0]  e3_destination;
    reg  [31:0] e3_result;

    clock_gate lane_clock_gate (
        .clock       (clock),
        .enable      (advance & (valid | e3_valid)),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
    );

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            e3_valid       <= 1'b0;
            e3_destination <= 4'd0;
            e3_result      <= 32'd0;
        end else begin
            e3_valid       <= e2_write;
            e3_destination <= destination;
            e3_result      <= e2_result;
        end
    end

    assign result             = e3_result;
    assign result_destination = e3_destination;
    assign result_pending     = e3_valid;
    assign result_valid       = e3_valid & advance;

endmodule
