// ------------------------------------------------------------------
// operand_stage.v     lane slots from D3 to the E2 operands
// ------------------------------------------------------------------

module operand_stage (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire         advance,

    // ALU lane 0 slot from D3
    input  wire         alu0_valid,
    input  wire [5:0]   alu0_function,
    input  wire [3:0]   alu0_destination,
    input  wire [3:0]   alu0_source_a,
    input  wire [3:0]   alu0_source_b,
    input  wire         alu0_immediate_a,
    input  wire         alu0_immediate_b,
    input  wire [31:0]  alu0_immediate,

    // ALU lane 1 slot from D3
    input  wire         alu1_valid,
    input  wire [5:0]   alu1_function,
    input  wire [3:0]   alu1_destination,
    input  wire [3:0]   alu1_source_a,
    input  wire [3:0]   alu1_source_b,

    // MAC slots from D3
    input  wire         mac0_valid,
    input  wire [16:0]  mac0_slot,
    input  wire         mac1_valid,
    input  wire [16:0]  mac1_slot,

    // special register access from D3
    input  wire         special_valid,
    input  wire [1:0]   special_kind,
    input  wire [6:0]   special_index,
    input  wire [5:0]   special_event,

    // register file entries, 0 in the low word
    input  wire [511:0] register_entries,

    // loads of the instruction in B
    input  wire         load0_valid,
    input  wire [3:0]   load0_register,
    input  wire [31:0]  load0_data,
    input  wire         load1_valid,
    input  wire [3:0]   load1_register,
    input  wire [31:0]  load1_data,

    // ALU results in E3 and MAC results in E5, written at the end of B
    input  wire         alu0_result_pending,
    input  wire [3:0]   alu0_result_destination,
    input  wire [31:0]  alu0_result,
    input  wire         alu1_result_pending,
    input  wire [3:0]   alu1_result_destination,
    input  wire [31:0]  alu1_result,
    input  wire         mac0_result_pending,
    input  wire [3:0]   mac0_result_destination,
    input  wire [31:0]  mac0_result,
    input  wire         mac1_result_pending,
    input  wire [3:0]   mac1_result_destination,
    input  wire [31:0]  mac1_result,

    // MAC results in E4
    input  wire         mac0_pending_valid,
    input  wire [3:0]   mac0_pending_destination,
    input  wire         mac1_pending_valid,
    input  wire [3:0]   mac1_pending_destination,

    // ALU lane operands in E2
    output reg          e2_alu0_valid,
    output reg  [5:0]   e2_alu0_function,
    output reg  [31:0]  e2_alu0_operand_a,
    output reg  [31:0]  e2_alu0_operand_b,
    output reg  [3:0]   e2_alu0_destination,
    output reg          e2_alu1_valid,
    output reg  [5:0]   e2_alu1_function,
    output reg  [31:0]  e2_alu1_operand_a,
    output reg  [31:0]  e2_alu1_operand_b,
    output reg  [3:0]   e2_alu1_destination,

    // MAC lane operands in E2
    output reg          e2_mac0_valid,
    output reg  [2:0]   e2_mac0_operation,
    output reg  [15:0]  e2_mac0_operand_a,
    output reg  [15:0]  e2_mac0_operand_b,
    output reg  [3:0]   e2_mac0_destination,
    output reg          e2_mac1_valid,
    output reg  [2:0]   e2_mac1_operation,
    output reg  [15:0]  e2_mac1_operand_a,
    output reg  [15:0]  e2_mac1_operand_b,
    output reg  [3:0]   e2_mac1_destination,

    // special register access in E2
    output reg          e2_special_valid,
    output reg  [1:0]   e2_special_kind,
    output reg  [6:0]   e2_special_index,
    output reg  [5:0]   e2_special_event
);

    // ------------------------------------------------------------------
    // Stall gates
    // ------------------------------------------------------------------

    wire dispatch_clock;
    wire alu0_clock;
    wire alu1_clock;
    wire mac0_clock;
    wire mac1_clock;

    reg b_alu0_valid;
    reg b_alu1_valid;
    reg b_mac0_valid;
    reg b_mac1_valid;

    clock_gate dispatch_clock_gate (
        .clock       (clock),
        .enable      (advance),
        .test_enable (scan_enable),
        .gated_clock (dispatch_clock)
    );

    clock_gate alu0_clock_gate (
        .clock       (clock),
        .enable      (advance & (b_alu0_valid | e2_alu0_valid)),
        .test_enable (scan_enable),
        .gated_clock (alu0_clock)
    );

    clock_gate alu1_clock_gate (
        .clock       (clock),
        .enable      (advance & (b_alu1_valid | e2_alu1_valid)),
        .test_enable (scan_enable),
        .gated_clock (alu1_clock)
    );

    clock_gate mac0_clock_gate (
        .clock       (clock),
        .enable      (advance & (b_mac0_valid | e2_mac0_valid)),
        .test_enable (scan_enable),
        .gated_clock (mac0_clock)
    );

    clock_gate mac1_clock_gate (
        .clock       (clock),
        .enable      (advance & (b_mac1_valid | e2_mac1_valid)),
        .test_enable (scan_enable),
        .gated_clock (mac1_clock)
    );

    // ------------------------------------------------------------------
    // A, M and B registers
    // ------------------------------------------------------------------

    // Each slot in one word: ALU lane 0 {immediate b, immediate a, function,
    // destination, a, b}, ALU lane 1 {function, destination, a, b}.
    localparam ALU0_WIDTH = 20;
    localparam ALU1_WIDTH = 18;

    reg [ALU0_WIDTH-1:0] a_alu0;
    reg [ALU0_WIDTH-1:0] m_alu0;
    reg [ALU0_WIDTH-1:0] b_alu0;
    reg [31:0]           a_immediate;
    reg [31:0]           m_immediate;
    reg [31:0]           b_immediate;
    reg [ALU1_WIDTH-1:0] a_alu1;
    reg [ALU1_WIDTH-1:0] m_alu1;
    reg [ALU1_WIDTH-1:0] b_alu1;
    reg [16:0]           a_mac0;
    reg [16:0]           m_mac0;
    reg [16:0]           b_mac0;
    reg [16:0]           a_mac1;
    reg [16:0]           m_mac1;
    reg [16:0]           b_mac1;
    reg [14:0]           a_special;
    reg [14:0]           m_special;
    reg [14:0]           b_special;

    reg a_alu0_valid;
    reg m_alu0_valid;
    reg a_alu1_valid;
    reg m_alu1_valid;
    reg a_mac0_valid;
    reg m_mac0_valid;
    reg a_mac1_valid;
    reg m_mac1_valid;
    reg a_special_valid;
    reg m_special_valid;
    reg b_special_valid;

    always @(posedge dispatch_clock or negedge reset_n) begin
        if (!reset_n) begin
            a_alu0_valid    <= 1'b0;
            m_alu0_valid    <= 1'b0;
            b_alu0_valid    <= 1'b0;
            a_alu1_valid    <= 1'b0;
            m_alu1_valid    <= 1'b0;
            b_alu1_valid    <= 1'b0;
            a_mac0_valid    <= 1'b0;
            m_mac0_valid    <= 1'b0;
            b_mac0_valid    <= 1'b0;
            a_mac1_valid    <= 1'b0;
            m_mac1_valid    <= 1'b0;
            b_mac1_valid    <= 1'b0;
            a_special_valid <= 1'b0;
            m_special_valid <= 1'b0;
            b_special_valid <= 1'b0;
        end else begin
            a_alu0_valid    <= alu0_valid;
            m_alu0_valid    <= a_alu0_valid;
            b_alu0_valid    <= m_alu0_valid;
            a_alu1_valid    <= alu1_valid;
            m_alu1_valid    <= a_alu1_valid;
            b_alu1_valid    <= m_alu1_valid;
            a_mac0_valid    <= mac0_valid;
            m_mac0_valid    <= a_mac0_valid;
            b_mac0_valid    <= m_mac0_valid;
            a_mac1_valid    <= mac1_valid;
            m_mac1_valid    <= a_mac1_valid;
            b_mac1_valid    <= m_mac1_valid;
            a_special_valid <= special_valid;
            m_special_valid <= a_special_valid;
            b_special_valid <= m_special_valid;
        end
    end

    always @(posedge dispatch_clock or negedge reset_n) begin
        if (!reset_n) begin
            a_alu0      <= {ALU0_WIDTH{1'b0}};
            m_alu0      <= {ALU0_WIDTH{1'b0}};
            b_alu0      <= {ALU0_WIDTH{1'b0}};
            a_immediate <= 32'd0;
            m_immediate <= 32'd0;
            b_immediate <= 32'd0;
            a_alu1      <= {ALU1_WIDTH{1'b0}};
            m_alu1      <= {ALU1_WIDTH{1'b0}};
            b_alu1      <= {ALU1_WIDTH{1'b0}};
            a_mac0      <= 17'd0;
            m_mac0      <= 17'd0;
            b_mac0      <= 17'd0;
            a_mac1      <= 17'd0;
            m_mac1      <= 17'd0;
            b_mac1      <= 17'd0;
            a_special   <= 15'd0;
            m_special   <= 15'd0;
            b_special   <= 15'd0;
        end else begin
            a_alu0      <= {alu0_immediate_b, alu0_immediate_a, alu0_function, alu0_destination,
                            alu0_source_a, alu0_source_b};
            m_alu0      <= a_alu0;
            b_alu0      <= m_alu0;
            a_immediate <= alu0_immediate;
            m_immediate <= a_immediate;
            b_immediate <= m_immediate;
            a_alu1      <= {alu1_function, alu1_destination, alu1_source_a, alu1_source_b};
            m_alu1      <= a_alu1;
            b_alu1      <= m_alu1;
            a_mac0      <= mac0_slot;
            m_mac0      <= a_mac0;
            b_mac0      <= m_mac0;
            a_mac1      <= mac1_slot;
            m_mac1      <= a_mac1;
            b_mac1      <= m_mac1;
            a_special   <= {special_kind, special_index, special_event};
            m_special   <= a_special;
            b_special   <= m_special;
        end
    end

    // ------------------------------------------------------------------
    // Read selects, decoded in M
    // ------------------------------------------------------------------

    // Each operand gets one-hot selects {MAC 1, MAC 0, entries 15 to 0},
    // registered with the slot, so the read multiplexers see no index
    // decoder. A MAC result in E4 moves to E5 on the same edge as the slot
    // moves to B, and both hold while advance is low, so its bypass is
    // decided here. Lane 1 wins, and a MAC hit clears the entry selects.
    function [17:0] read_select;
        input [3:0] index;
        reg         mac1_hit;
        reg         mac0_hit;
        begin
            mac1_hit    = mac1_pending_valid & (mac1_pending_destination == index);
            mac0_hit    = mac0_pending_valid & (mac0_pending_destination == index) & ~mac1_hit;
            read_select = {mac1_hit, mac0_hit, (16'd1 << index) & {16{~(mac1_hit | mac0_hit)}}};
        end
    endfunction

    // The ALU lanes skip E3 when neither E2 nor E3 holds an operation, and
    // E3 then keeps an old destination. Only the compare is registered, and
    // it is used together with the lane's pending flag, which is low in
    // every cycle where the two differ.
    function [1:0] alu_match;
        input [3:0] index;
        begin
            alu_match = {e2_alu1_destination == index, e2_alu0_destination == index};
        end
    endfunction

    // MAC operands read one half, so their selects come in two sets,
    // upper half above lower half.
    function [35:0] half_select;
        input [3:0] index;
        input       upper;
        reg  [17:0] select;
        begin
            select      = read_select(index);
            half_select = upper ? {select, 18'd0} : {18'd0, select};
        end
    endfunction

    // Reset values are the selects of a cleared slot (index 0, lower half)
    localparam [17:0] SELECT_RESET      = 18'd1;
    localparam [35:0] HALF_SELECT_RESET = 36'd1;

    reg [17:0] b_alu0_a_select;
    reg [17:0] b_alu0_b_select;
    reg [17:0] b_alu1_a_select;
    reg [17:0] b_alu1_b_select;
    reg [35:0] b_mac0_a_select;
    reg [35:0] b_mac0_b_select;
    reg [35:0] b_mac1_a_select;
    reg [35:0] b_mac1_b_select;

    reg [1:0]  b_alu0_a_match;
    reg [1:0]  b_alu0_b_match;
    reg [1:0]  b_alu1_a_match;
    reg [1:0]  b_alu1_b_match;
    reg [1:0]  b_mac0_a_match;
    reg [1:0]  b_mac0_b_match;
    reg [1:0]  b_mac1_a_match;
    reg [1:0]  b_mac1_b_match;

    always @(posedge dispatch_clock or negedge reset_n) begin
        if (!reset_n) begin
            b_alu0_a_select <= SELECT_RESET;
            b_alu0_b_select <= SELECT_RESET;
            b_alu1_a_select <= SELECT_RESET;
            b_alu1_b_select <= SELECT_RESET;
            b_mac0_a_select <= HALF_SELECT_RESET;
            b_mac0_b_select <= HALF_SELECT_RESET;
            b_mac1_a_select <= HALF_SELECT_RESET;
            b_mac1_b_select <= HALF_SELECT_RESET;
        end else begin
            b_alu0_a_select <= read_select(m_alu0[7:4]);
            b_alu0_b_select <= read_select(m_alu0[3:0]);
            b_alu1_a_select <= read_select(m_alu1[7:4]);
            b_alu1_b_select <= read_select(m_alu1[3:0]);
            b_mac0_a_select <= half_select(m_mac0[9:6], m_mac0[5]);
            b_mac0_b_select <= half_select(m_mac0[4:1], m_mac0[0]);
            b_mac1_a_select <= half_select(m_mac1[9:6], m_mac1[5]);
            b_mac1_b_select <= half_select(m_mac1[4:1], m_mac1[0]);
        end
    end

    always @(posedge dispatch_clock or negedge reset_n) begin
        if (!reset_n) begin
            b_alu0_a_match <= 2'd0;
            b_alu0_b_match <= 2'd0;
            b_alu1_a_match <= 2'd0;
            b_alu1_b_match <= 2'd0;
            b_mac0_a_match <= 2'd0;
            b_mac0_b_match <= 2'd0;
            b_mac1_a_match <= 2'd0;
            b_mac1_b_match <= 2'd0;
        end else begin
            b_alu0_a_match <= alu_match(m_alu0[7:4]);
            b_alu0_b_match <= alu_match(m_alu0[3:0]);
            b_alu1_a_match <= alu_match(m_alu1[7:4]);
            b_alu1_b_match <= alu_match(m_alu1[3:0]);
            b_mac0_a_match <= alu_match(m_mac0[9:6]);
            b_mac0_b_match <= alu_match(m_mac0[4:1]);
            b_mac1_a_match <= alu_match(m_mac1[9:6]);
            b_mac1_b_match <= alu_match(m_mac1[4:1]);
        end
    end

    // ------------------------------------------------------------------
    // B: register read and bypass
    // ------------------------------------------------------------------

    // AND-OR read of the entries and the MAC results in E5, whole words
    function [31:0] flat_read;
        input [17:0] select;
        integer      entry;
        begin
            flat_read = ({32{select[17]}} & mac1_result) | ({32{select[16]}} & mac0_result);
            for (entry = 0; entry < 16; entry = entry + 1)
                flat_read = flat_read | ({32{select[entry]}} & register_entries[32*entry +: 32]);
        end
    endfunction

    // The same for one half, upper selects above lower selects
    function [15:0] half_read;
        input [35:0] select;
        integer      entry;
        begin
            half_read = ({16{select[35]}} & mac1_result[31:16]) | ({16{select[34]}} & mac0_result[31:16])
                      | ({16{select[17]}} & mac1_result[15:0]) | ({16{select[16]}} & mac0_result[15:0]);
            for (entry = 0; entry < 16; entry = entry + 1)
                half_read = half_read
                          | ({16{select[18 + entry]}} & register_entries[32*entry + 16 +: 16])
                          | ({16{select[entry]}} & register_entries[32*entry +: 16]);
        end
    endfunction

    // The loads of this instruction and the ALU results of the instruction
    // two ahead are written at the end of B and are taken here, ahead of
    // the flat read. The youngest write wins, and lane or unit 1 wins
    // within one instruction. The load buses arrive last, so they are
    // selected last.
    function [31:0] bypass;
        input [3:0]  index;
        input [1:0]  match;
        input [31:0] register_value;
        begin
            if (load1_valid & (load1_register == index))
                bypass = load1_data;
            else if (load0_valid & (load0_register == index))
                bypass = load0_data;
            else if (alu1_result_pending & match[1])
                bypass = alu1_result;
            else if (alu0_result_pending & match[0])
                bypass = alu0_result;
            else
                bypass = register_value;
        end
    endfunction

    function [15:0] half_bypass;
        input [3:0]  index;
        input        upper;
        input [1:0]  match;
        input [15:0] register_half;
        begin
            if (load1_valid & (load1_register == index))
                half_bypass = upper ? load1_data[31:16] : load1_data[15:0];
            else if (load0_valid & (load0_register == index))
                half_bypass = upper ? load0_data[31:16] : load0_data[15:0];
            else if (alu1_result_pending & match[1])
                half_bypass = upper ? alu1_result[31:16] : alu1_result[15:0];
            else if (alu0_result_pending & match[0])
                half_bypass = upper ? alu0_result[31:16] : alu0_result[15:0];
            else
                half_bypass = register_half;
        end
    endfunction

    // ALU operands
    wire [31:0] alu0_a = bypass(b_alu0[7:4], b_alu0_a_match, flat_read(b_alu0_a_select));
    wire [31:0] alu0_b = bypass(b_alu0[3:0], b_alu0_b_match, flat_read(b_alu0_b_select));
    wire [31:0] alu1_a = bypass(b_alu1[7:4], b_alu1_a_match, flat_read(b_alu1_a_select));
    wire [31:0] alu1_b = bypass(b_alu1[3:0], b_alu1_b_match, flat_read(b_alu1_b_select));

    // MAC operands
    wire [15:0] mac0_a = half_bypass(b_mac0[9:6], b_mac0[5], b_mac0_a_match, half_read(b_mac0_a_select));
    wire [15:0] mac0_b = half_bypass(b_mac0[4:1], b_mac0[0], b_mac0_b_match, half_read(b_mac0_b_select));
    wire [15:0] mac1_a = half_bypass(b_mac1[9:6], b_mac1[5], b_mac1_a_match, half_read(b_mac1_a_select));
    wire [15:0] mac1_b = half_bypass(b_mac1[4:1], b_mac1[0], b_mac1_b_match, half_read(b_mac1_b_select));

    // ------------------------------------------------------------------
    // E2 operand registers
    // ------------------------------------------------------------------

    always @(posedge alu0_clock or negedge reset_n) begin
        if (!reset_n) begin
            e2_alu0_valid       <= 1'b0;
            e2_alu0_function    <= 6'd0;
            e2_alu0_operand_a   <= 32'd0;
            e2_alu0_operand_b   <= 32'd0;
            e2_alu0_destination <= 4'd0;
        end else begin
            e2_alu0_valid       <= b_alu0_valid;
            e2_alu0_function    <= b_alu0[17:12];
            e2_alu0_operand_a   <= b_alu0[18] ? b_immediate : alu0_a;
            e2_alu0_operand_b   <= b_alu0[19] ? b_immediate : alu0_b;
            e2_alu0_destination <= b_alu0[11:8];
        end
    end

    always @(posedge alu1_clock or negedge reset_n) begin
        if (!reset_n) begin
            e2_alu1_valid       <= 1'b0;
            e2_alu1_function    <= 6'd0;
            e2_alu1_operand_a   <= 32'd0;
            e2_alu1_operand_b   <= 32'd0;
            e2_alu1_destination <= 4'd0;
        end else begin
            e2_alu1_valid       <= b_alu1_valid;
            e2_alu1_function    <= b_alu1[17:12];
            e2_alu1_operand_a   <= alu1_a;
            e2_alu1_operand_b   <= alu1_b;
            e2_alu1_destination <= b_alu1[11:8];
        end
    end

    always @(posedge mac0_clock or negedge reset_n) begin
        if (!reset_n) begin
            e2_mac0_valid       <= 1'b0;
            e2_mac0_operation   <= 3'd0;
            e2_mac0_operand_a   <= 16'd0;
            e2_mac0_operand_b   <= 16'd0;
            e2_mac0_destination <= 4'd0;
        end else begin
            e2_mac0_valid       <= b_mac0_valid;
            e2_mac0_operation   <= b_mac0[16:14];
            e2_mac0_operand_a   <= mac0_a;
            e2_mac0_operand_b   <= mac0_b;
            e2_mac0_destination <= b_mac0[13:10];
        end
    end

    always @(posedge mac1_clock or negedge reset_n) begin
        if (!reset_n) begin
            e2_mac1_valid       <= 1'b0;
            e2_mac1_operation   <= 3'd0;
            e2_mac1_operand_a   <= 16'd0;
            e2_mac1_operand_b   <= 16'd0;
            e2_mac1_destination <= 4'd0;
        end else begin
            e2_mac1_valid       <= b_mac1_valid;
            e2_mac1_operation   <= b_mac1[16:14];
            e2_mac1_operand_a   <= mac1_a;
            e2_mac1_operand_b   <= mac1_b;
            e2_mac1_destination <= b_mac1[13:10];
        end
    end

    always @(posedge dispatch_clock or negedge reset_n) begin
        if (!reset_n) begin
            e2_special_valid <= 1'b0;
            e2_special_kind  <= 2'd0;
            e2_special_index <= 7'd0;
            e2_special_event <= 6'd0;
        end else begin
            e2_special_valid <= b_special_valid;
            e2_special_kind  <= b_special[14:13];
            e2_special_index <= b_special[12:6];
            e2_special_event <= b_special[5:0];
        end
    end

endmodule
