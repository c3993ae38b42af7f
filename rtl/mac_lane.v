// ------------------------------------------------------------------
// mac_lane.v     fractional multiply-accumulate lane
// ------------------------------------------------------------------

module mac_lane #(
    parameter LANE = 0
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        advance,

    // E2 operands, registered at the end of B
    input  wire        valid,
    input  wire [2:0]  operation,
    input  wire [15:0] operand_a,
    input  wire [15:0] operand_b,
    input  wire [3:0]  destination,

    // E4 accumulate
    output wire [63:0] accumulator_select,
    input  wire [31:0] accumulator,
    output wire        pending_valid,
    output wire [3:0]  pending_destination,
    input  wire        neighbor_pending_valid,
    input  wire [3:0]  neighbor_pending_destination,
    input  wire [31:0] neighbor_result,
    output wire        saturated,

    // E5 register write and operand bypass
    output wire [31:0] result,
    output wire [3:0]  result_destination,
    output wire        result_valid,
    output wire        result_pending
);

    localparam OPERATION_MPY  = 3'd1;
    localparam OPERATION_MAC  = 3'd2;
    localparam OPERATION_MSU  = 3'd3;
    localparam OPERATION_MACR = 3'd4;

    reg        e3_valid;
    reg        e3_accumulate;
    reg        e3_subtract;
    reg        e3_round;
    reg [3:0]  e3_destination;
    reg [30:0] e3_partial_sum;
    reg [30:0] e3_partial_carry;
    reg        e3_product_overflow;

    reg        e4_valid;
    reg        e4_subtract;
    reg        e4_round;
    reg [3:0]  e4_destination;
    reg [15:0] e4_accumulator_select_byte0;
    reg [15:0] e4_accumulator_select_byte1;
    reg [15:0] e4_accumulator_select_byte2;
    reg [15:0] e4_accumulator_select_byte3;
    reg        e4_take_own_byte0;
    reg        e4_take_own_byte1;
    reg        e4_take_own_byte2;
    reg        e4_take_own_byte3;
    reg        e4_take_neighbor_byte0;
    reg        e4_take_neighbor_byte1;
    reg        e4_take_neighbor_byte2;
    reg        e4_take_neighbor_byte3;
    reg [31:0] e4_addend;
    reg        e4_product_overflow;

    reg        e5_valid;
    reg [3:0]  e5_destination;
    reg [31:0] e5_result;

    // ------------------------------------------------------------------
    // Lane clock gate
    // ------------------------------------------------------------------

    // The gate also carries the execute hold, so every lane register keeps
    // its value while advance is low.
    wire gated_clock;
    wire stage_enable = advance & (valid | e3_valid | e4_valid | e5_valid);

    clock_gate lane_clock_gate (
        .clock       (clock),
        .enable      (stage_enable),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
    );

    // ------------------------------------------------------------------
    // E2: operation decode and Booth partial products
    // ------------------------------------------------------------------

    wire is_mpy  = operation == OPERATION_MPY;
    wire is_mac  = operation == OPERATION_MAC;
    wire is_msu  = operation == OPERATION_MSU;
    wire is_macr = operation == OPERATION_MACR;

    wire e2_active     = valid & (is_mpy | is_mac | is_msu | is_macr);
    wire e2_accumulate = is_mac | is_msu | is_macr;

    // Radix-4 Booth rows of a * b, each a sign-extended multiple of a in
    // {-2, -1, 0, 1, 2}. A negative row is the one's complement of its
    // multiple, and its missing one is added through negate_bits.
    wire [16:0] booth_bits = {operand_b, 1'b0};
    wire [30:0] booth_row [0:7];
    wire [30:0] negate_bits;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth
            wire [2:0]  group    = booth_bits[2*digit +: 3];
            wire        negative = group[2] & ~(group[1] & group[0]);
            wire        single   = group[1] ^ group[0];
            wire        double   = (group == 3'b011) | (group == 3'b100);
            wire [16:0] multiple = double ? {operand_a, 1'b0}
                                 : single ? {operand_a[15], operand_a}
                                 : 17'd0;
            wire [16:0] selected = multiple ^ {17{negative}};
            wire [30:0] extended = {{14{selected[16]}}, selected};

            assign booth_row[digit]     = extended << (2 * digit);
            assign negate_bits[2*digit] = negative;

            if (digit < 7) begin : spacer
                assign negate_bits[2*digit+1] = 1'b0;
            end
        end
    endgenerate

    assign negate_bits[30:15] = 16'd0;

    // Carry-save reduction of the nine rows to two, modulo 2^31, which is
    // all that the fractional product keeps.
    wire [30:0] level1_sum0   = booth_row[0] ^ booth_row[1] ^ booth_row[2];
    wire [30:0] level1_carry0 = ((booth_row[0] & booth_row[1]) | (booth_row[0] & booth_row[2]) | (booth_row[1] & booth_row[2])) << 1;
    wire [30:0] level1_sum1   = booth_row[3] ^ booth_row[4] ^ booth_row[5];
    wire [30:0] level1_carry1 = ((booth_row[3] & booth_row[4]) | (booth_row[3] & booth_row[5]) | (booth_row[4] & booth_row[5])) << 1;
    wire [30:0] level1_sum2   = booth_row[6] ^ booth_row[7] ^ negate_bits;
    wire [30:0] level1_carry2 = ((booth_row[6] & booth_row[7]) | (booth_row[6] & negate_bits) | (booth_row[7] & negate_bits)) << 1;

    wire [30:0] level2_sum0   = level1_sum0 ^ level1_carry0 ^ level1_sum1;
    wire [30:0] level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1) | (level1_carry0 & level1_sum1)) << 1;
    wire [30:0] level2_sum1   = level1_carry1 ^ level1_sum2 ^ level1_carry2;
    wire [30:0] level2_carry1 = ((level1_carry1 & level1_sum2) | (level1_carry1 & level1_carry2) | (level1_sum2 & level1_carry2)) << 1;

    wire [30:0] level3_sum   = level2_sum0 ^ level2_carry0 ^ level2_sum1;
    wire [30:0] level3_carry = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1) | (level2_carry0 & level2_sum1)) << 1;

    wire [30:0] partial_sum   = level3_sum ^ level3_carry ^ level2_carry1;
    wire [30:0] partial_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry1) | (level3_carry & level2_carry1)) << 1;

    // L_mult saturates only for -1 times -1
    wire product_overflow = (operand_a == 16'h8000) & (operand_b == 16'h8000);

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            e3_valid            <= 1'b0;
            e3_accumulate       <= 1'b0;
            e3_subtract         <= 1'b0;
            e3_round            <= 1'b0;
            e3_destination      <= 4'd0;
            e3_partial_sum      <= 31'd0;
            e3_partial_carry    <= 31'd0;
            e3_product_overflow <= 1'b0;
        end else begin
            e3_valid            <= e2_active;
            e3_accumulate       <= e2_accumulate;
            e3_subtract         <= is_msu;
            e3_round            <= is_macr;
            e3_destination      <= destination;
            e3_partial_sum      <= partial_sum;
            e3_partial_carry    <= partial_carry;
            e3_product_overflow <= product_overflow;
        end
    end

    // ------------------------------------------------------------------
    // E3: final add and fractional saturation (L_mult)
    // ------------------------------------------------------------------

    // Bits 32 and 31 only extend the operands, since the product keeps 31 bits
    wire [32:0] product_a = {{2{e3_partial_sum[30]}}, e3_partial_sum};
    wire [32:0] product_b = {{2{e3_partial_carry[30]}}, e3_partial_carry};

    wire [32:0] product_total;

    prefix_adder #(
        .WIDTH (33)
    ) product_adder (
        .a        (product_a),
        .b        (product_b),
        .carry_in (1'b0),
        .sum      (product_total)
    );

    wire [31:0] fractional_product = e3_product_overflow ? 32'h7FFF_FFFF : {product_total[30:0], 1'b0};

    // MSU adds the one's complement here and the carry in E4. The product
    // never equals 0x80000000, so its negation cannot overflow.
    wire [31:0] addend = fractional_product ^ {32{e3_subtract}};

    // The accumulator comes from the register file unless the MAC just
    // ahead, in either lane, writes it. That result is still in its E5
    // register, so it is taken from there, and lane 1 wins as it does in
    // the register file. The register read select is one-hot, so the read
    // multiplexer is not driven from a 4-bit address of high fanout.
    wire read_enable   = e3_valid & e3_accumulate;
    wire own_hit       = e4_valid & (e4_destination == e3_destination);
    wire neighbor_hit  = neighbor_pending_valid & (neighbor_pending_destination == e3_destination);
    wire take_own      = read_enable & own_hit & ((LANE == 1) | ~neighbor_hit);
    wire take_neighbor = read_enable & neighbor_hit & ((LANE == 0) | ~own_hit);
    wire take_register = read_enable & ~own_hit & ~neighbor_hit;

    wire [15:0] destination_decode = 16'd1 << e3_destination;
    wire [15:0] select_decode      = destination_decode & {16{take_register}};

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            e4_valid              <= 1'b0;
            e4_subtract           <= 1'b0;
            e4_round              <= 1'b0;
            e4_destination        <= 4'd0;
            e4_addend             <= 32'd0;
            e4_product_overflow   <= 1'b0;
        end else begin
            e4_valid              <= e3_valid;
            e4_subtract           <= e3_subtract;
            e4_round              <= e3_round;
            e4_destination        <= e3_destination;
            e4_addend             <= addend;
            e4_product_overflow   <= e3_product_overflow;
        end
    end

    // Accumulator operand selects, one copy for each byte of the operand,
    // so that no select bit drives more than eight multiplexer inputs. The
    // block is kept because synthesis otherwise merges the equal copies.
    (* keep *)
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            e4_accumulator_select_byte0 <= 16'd0;
            e4_accumulator_select_byte1 <= 16'd0;
            e4_accumulator_select_byte2 <= 16'd0;
            e4_accumulator_select_byte3 <= 16'd0;
            e4_take_own_byte0           <= 1'b0;
            e4_take_own_byte1           <= 1'b0;
            e4_take_own_byte2           <= 1'b0;
            e4_take_own_byte3           <= 1'b0;
            e4_take_neighbor_byte0      <= 1'b0;
            e4_take_neighbor_byte1      <= 1'b0;
            e4_take_neighbor_byte2      <= 1'b0;
            e4_take_neighbor_byte3      <= 1'b0;
        end else begin
            e4_accumulator_select_byte0 <= select_decode;
            e4_accumulator_select_byte1 <= select_decode;
            e4_accumulator_select_byte2 <= select_decode;
            e4_accumulator_select_byte3 <= select_decode;
            e4_take_own_byte0           <= take_own;
            e4_take_own_byte1           <= take_own;
            e4_take_own_byte2           <= take_own;
            e4_take_own_byte3           <= take_own;
            e4_take_neighbor_byte0      <= take_neighbor;
            e4_take_neighbor_byte1      <= take_neighbor;
            e4_take_neighbor_byte2      <= take_neighbor;
            e4_take_neighbor_byte3      <= take_neighbor;
        end
    end

    // ------------------------------------------------------------------
    // E4: accumulate with 32-bit saturation, round
    // ------------------------------------------------------------------

    // Single-cycle loop from the E5 register of either lane through this
    // adder and back into the E5 register. Never add a register on it.
    wire [31:0] take_own_mask      = {{8{e4_take_own_byte3}}, {8{e4_take_own_byte2}}, {8{e4_take_own_byte1}}, {8{e4_take_own_byte0}}};
    wire [31:0] take_neighbor_mask = {{8{e4_take_neighbor_byte3}}, {8{e4_take_neighbor_byte2}}, {8{e4_take_neighbor_byte1}}, {8{e4_take_neighbor_byte0}}};

    wire [31:0] accumulator_operand = accumulator
                                    | (take_own_mask & e5_result)
                                    | (take_neighbor_mask & neighbor_result);

    wire [32:0] accumulator_extended = {accumulator_operand[31], accumulator_operand};
    wire [32:0] addend_extended      = {e4_addend[31], e4_addend};

    wire [32:0] sum;

    prefix_adder #(
        .WIDTH (33)
    ) sum_adder (
        .a        (accumulator_extended),
        .b        (addend_extended),
        .carry_in (e4_subtract),
        .sum      (sum)
    );

    wire        sum_overflow  = sum[32] ^ sum[31];
    wire [31:0] saturated_sum = sum_overflow ? {sum[32], {31{~sum[32]}}} : sum[31:0];

    // round(x) = extract_h(L_add(x, 0x8000)). The sum plus 0x8000 is formed
    // beside the sum by a carry-save row, so no incrementer follows the
    // saturation. It is used only when the sum did not overflow.
    wire [32:0] round_constant = 33'h0_0000_8000;
    wire [32:0] round_row      = accumulator_extended ^ addend_extended ^ round_constant;
    wire [32:0] round_carry    = ((accumulator_extended & addend_extended) | ((accumulator_extended | addend_extended) & round_constant)) << 1;

    wire [32:0] round_total;

    prefix_adder #(
        .WIDTH (33)
    ) round_adder (
        .a        (round_row),
        .b        (round_carry),
        .carry_in (e4_subtract),
        .sum      (round_total)
    );

    wire        round_overflow = round_total[32:31] == 2'b01;
    wire [15:0] overflow_round = sum[32] ? 16'h8000 : 16'h7FFF;

    wire [15:0] rounded = sum_overflow ? overflow_round
                        : round_overflow ? 16'h7FFF
                        : round_total[31:16];

    wire [31:0] lane_result = e4_round ? {{16{rounded[15]}}, rounded} : saturated_sum;

    assign accumulator_select  = {e4_accumulator_select_byte3, e4_accumulator_select_byte2, e4_accumulator_select_byte1, e4_accumulator_select_byte0};
    assign pending_valid       = e4_valid;
    assign pending_destination = e4_destination;

    // Kept although the base revision leaves it unconnected, because the
    // metal-only respin taps it for the sticky saturation flag.
    (* keep *)
    wire saturation_event = e4_valid & advance & (e4_product_overflow | sum_overflow | (e4_round & round_overflow));

    // The event is registered on the free clock, so that the respin's flag
    // at the status logic gets a whole cycle for the wire from the lane.
    (* keep *)
    reg saturation_registered;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            saturation_registered <= 1'b0;
        end else begin
            saturation_registered <= saturation_event;
        end
    end

    assign saturated = saturation_registered;

    // ------------------------------------------------------------------
    // E5: register write
    // ------------------------------------------------------------------

    // The write to the register file takes a cycle of its own, so the
    // write-port multiplexer stays out of the accumulate loop.
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            e5_valid       <= 1'b0;
            e5_destination <= 4'd0;
            e5_result      <= 32'd0;
        end else begin
            e5_valid       <= e4_valid;
            e5_destination <= e4_destination;
            e5_result      <= lane_result;
        end
    end

    assign result             = e5_result;
    assign result_destination = e5_destination;
    assign result_pending     = e5_valid;
    assign result_valid       = e5_valid & advance;

endmodule
