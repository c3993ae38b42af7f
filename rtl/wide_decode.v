// ------------------------------------------------------------------
// wide_decode.v     decode, dispatch, predicates and scoreboard
// ------------------------------------------------------------------

module wide_decode (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,

    // D1 from program control
    input  wire        d1_valid,
    input  wire [31:0] d1_instruction,
    input  wire [9:0]  d1_pc,
    input  wire        d1_loop_end,

    // wide table
    output wire        wide_enable,
    output wire        wide_capture,
    output wire [7:0]  wide_address,
    input  wire [63:30] wide_word_low,
    input  wire [63:0] wide_word_high,

    // pipeline control
    input  wire        bank_stall,
    input  wire        restart,
    output wire        hold,
    output wire        decode_busy,

    // D3 towards program control
    output wire        d3_issue,
    output wire        d3_loop_end,
    output wire        d3_branch_taken,
    output wire        d3_redirect,
    output wire [9:0]  d3_redirect_target,
    output wire        d3_halt,
    output wire        d3_loop_push,
    output wire [9:0]  d3_loop_start,
    output wire [9:0]  d3_loop_end_address,
    output wire [9:0]  d3_loop_count,
    output wire        d3_loop_pop,

    // register reads in D3
    output wire [3:0]  read_address_0,
    output wire [3:0]  read_address_1,
    input  wire [31:0] read_data_0,
    input  wire [31:0] read_data_1,

    // predicate flag writes, end of E2
    input  wire        flag_write_0,
    input  wire [2:0]  flag_index_0,
    input  wire        flag_value_0,
    input  wire        flag_write_1,
    input  wire [2:0]  flag_index_1,
    input  wire        flag_value_1,

    // ALU lane 0 slot
    output wire        alu0_valid,
    output wire [5:0]  alu0_function,
    output wire [3:0]  alu0_destination,
    output wire [3:0]  alu0_source_a,
    output wire [3:0]  alu0_source_b,
    output wire        alu0_immediate_a,
    output wire        alu0_immediate_b,
    output wire [31:0] alu0_immediate,

    // ALU lane 1 slot
    output wire        alu1_valid,
    output wire [5:0]  alu1_function,
    output wire [3:0]  alu1_destination,
    output wire [3:0]  alu1_source_a,
    output wire [3:0]  alu1_source_b,

    // MAC lane slots
    output wire        mac0_valid,
    output wire [16:0] mac0_slot,
    output wire        mac1_valid,
    output wire [16:0] mac1_slot,

    // address unit slots
    output wire        unit0_valid,
    output wire [13:1] unit0_slot,
    output wire [31:0] unit0_store_data,
    output wire        unit1_valid,
    output wire [13:1] unit1_slot,
    output wire [31:0] unit1_store_data,

    // AREG
    output wire        areg_unit0,
    output wire        areg_unit1,
    output wire [1:0]  areg_kind,
    output wire [2:0]  areg_index,
    output wire [15:0] areg_value,
    output wire        areg_from_register,
    output wire [3:0]  areg_source,

    // special register access and events, carried to E2
    output wire        special_valid,
    output wire [1:0]  special_kind,
    output wire [6:0]  special_index,
    output wire [5:0]  special_event
);

    localparam OPCODE_CTRL = 4'h0;
    localparam OPCODE_WIDE = 4'h1;
    localparam OPCODE_ALU  = 4'h2;
    localparam OPCODE_ALUI = 4'h3;
    localparam OPCODE_LDI  = 4'h4;
    localparam OPCODE_LDIH = 4'h5;
    localparam OPCODE_MAC  = 4'h6;
    localparam OPCODE_MEM  = 4'h7;
    localparam OPCODE_AREG = 4'h8;
    localparam OPCODE_MOVS = 4'h9;

    localparam CONTROL_HALT  = 4'd1;
    localparam CONTROL_BR    = 4'd2;
    localparam CONTROL_JR    = 4'd3;
    localparam CONTROL_LOOP  = 4'd4;
    localparam CONTROL_LOOPR = 4'd5;
    localparam CONTROL_LPOP  = 4'd6;
    localparam CONTROL_BRL   = 4'd7;
    localparam CONTROL_EVT   = 4'd8;

    localparam FUNCTION_MOV  = 6'd0;
    localparam FUNCTION_PACK = 6'd19;

    localparam SPECIAL_READ  = 2'd0;
    localparam SPECIAL_WRITE = 2'd1;
    localparam SPECIAL_EVENT = 2'd2;
    localparam SPECIAL_LOOP  = 2'd3;

    // ------------------------------------------------------------------
    // D1: wide-table address
    // ------------------------------------------------------------------

    // D1 reads the table in every cycle that it holds an instruction, so
    // the enable is a register and neither the decode nor the stall reaches
    // the macro pins. A read made while D1 is held is not D2's, so the
    // capture registers load only in the cycle after the front end moved.
    reg held;

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            held <= 1'b0;
        else
            held <= hold;
    end

    assign wide_enable  = d1_valid;
    assign wide_capture = ~held;
    assign wide_address = d1_instruction[7:0];

    // ------------------------------------------------------------------
    // D2: scalar decode
    // ------------------------------------------------------------------

    reg        d2_valid;
    reg [31:0] d2_instruction;
    reg [9:0]  d2_pc;
    reg        d2_loop_end;

    // The scalar forms are decoded in D2 and registered, so D3 only
    // chooses between these registers and the fields of the wide word.
    wire [3:0] d2_opcode  = d2_instruction[27:24];
    wire [3:0] d2_control = d2_instruction[23:20];
    wire       d2_is_ctrl = d2_opcode == OPCODE_CTRL;
    wire       d2_is_movs = d2_opcode == OPCODE_MOVS;
    wire       d2_is_mem  = d2_opcode == OPCODE_MEM;
    wire       d2_is_areg = d2_opcode == OPCODE_AREG;

    wire [17:0] d2_form = {d2_opcode == OPCODE_WIDE,
                           d2_opcode == OPCODE_ALUI,
                           d2_opcode == OPCODE_LDI,
                           d2_opcode == OPCODE_LDIH,
                           d2_opcode == OPCODE_MAC,
                           d2_is_mem,
                           d2_is_areg,
                           d2_is_movs & d2_instruction[23],
                           d2_is_ctrl & (d2_control == CONTROL_HALT),
                           d2_is_ctrl & (d2_control == CONTROL_BR),
                           d2_is_ctrl & (d2_control == CONTROL_JR),
                           d2_is_ctrl & (d2_control == CONTROL_LOOP),
                           d2_is_ctrl & (d2_control == CONTROL_LOOPR),
                           d2_is_ctrl & (d2_control == CONTROL_LPOP),
                           d2_is_ctrl & (d2_control == CONTROL_BRL),
                           d2_is_ctrl & (d2_control == CONTROL_EVT),
                           d2_instruction[14],
                           d2_is_movs};

    // ALU lane 0 in the scalar forms
    reg        scalar_active;
    reg [5:0]  scalar_function;
    reg [3:0]  scalar_destination;
    reg [3:0]  scalar_source_a;
    reg [3:0]  scalar_source_b;
    reg        scalar_immediate_a;
    reg        scalar_immediate_b;

    always @(*) begin
        scalar_active      = 1'b0;
        scalar_function    = FUNCTION_MOV;
        scalar_destination = 4'd0;
        scalar_source_a    = 4'd0;
        scalar_source_b    = 4'd0;
        scalar_immediate_a = 1'b0;
        scalar_immediate_b = 1'b0;
        case (d2_opcode)
            OPCODE_ALU: begin
                scalar_active      = d2_instruction[17:0] != 18'd0;
                scalar_function    = d2_instruction[17:12];
                scalar_destination = d2_instruction[11:8];
                scalar_source_a    = d2_instruction[7:4];
                scalar_source_b    = d2_instruction[3:0];
            end
            OPCODE_ALUI: begin
                scalar_active      = 1'b1;
                scalar_function    = d2_instruction[23:18];
                scalar_destination = d2_instruction[17:14];
                scalar_source_a    = d2_instruction[13:10];
                scalar_immediate_b = 1'b1;
            end
            OPCODE_LDI: begin
                scalar_active      = 1'b1;
                scalar_destination = d2_instruction[23:20];
                scalar_immediate_a = 1'b1;
            end
            OPCODE_LDIH: begin
                scalar_active      = 1'b1;
                scalar_function    = FUNCTION_PACK;
                scalar_destination = d2_instruction[23:20];
                scalar_source_b    = d2_instruction[23:20];
                scalar_immediate_a = 1'b1;
            end
            OPCODE_CTRL: begin
                if (d2_control == CONTROL_BRL) begin
                    scalar_active      = 1'b1;
                    scalar_destination = 4'd15;
                    scalar_immediate_a = 1'b1;
                end
            end
            OPCODE_MOVS: begin
                scalar_active = 1'b1;
                if (d2_instruction[23]) begin
                    scalar_source_a = d2_instruction[15:12];
                end else begin
                    scalar_destination = d2_instruction[15:12];
                    scalar_immediate_a = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // register use of the scalar forms
    wire d2_writes_register = scalar_active & (scalar_function < 6'd22) & ~(d2_is_movs & d2_instruction[23]);
    wire d2_writes_flag     = scalar_active & writes_flag(scalar_function);
    wire d2_reads_a         = scalar_active & ~scalar_immediate_a;
    wire d2_reads_b         = scalar_active & ~scalar_immediate_b
                            & ((d2_opcode == OPCODE_LDIH) | uses_second(scalar_function));
    wire d2_mac_active      = (d2_opcode == OPCODE_MAC) & mac_operation(d2_instruction[16:14]);
    wire d2_unit_load       = d2_is_mem & (d2_instruction[13:12] == 2'd1);
    wire d2_unit_store      = d2_is_mem & d2_instruction[13];
    wire d2_source_used     = (d2_is_ctrl & ((d2_control == CONTROL_JR) | (d2_control == CONTROL_LOOPR)))
                            | (d2_is_areg & d2_instruction[17]);
    wire [3:0] d2_read_index = d2_source_used ? (d2_is_areg ? d2_instruction[3:0] : d2_instruction[19:16])
                             :                  d2_instruction[5:2];

    // ------------------------------------------------------------------
    // D2 and D3 registers
    // ------------------------------------------------------------------

    reg        d3_valid;
    reg [31:0] d3_instruction;
    reg [9:0]  d3_next_pc;
    reg        d3_loop_tag;
    reg [17:0] d3_form;

    reg        d3_scalar_active;
    reg [5:0]  d3_scalar_function;
    reg [3:0]  d3_scalar_destination;
    reg [3:0]  d3_scalar_source_a;
    reg [3:0]  d3_scalar_source_b;
    reg        d3_scalar_immediate_a;
    reg        d3_scalar_immediate_b;
    reg        d3_writes_register;
    reg        d3_writes_flag;
    reg        d3_reads_a;
    reg        d3_reads_b;
    reg        d3_mac_active;
    reg        d3_unit_load;
    reg        d3_unit_store;
    reg        d3_source_used;
    reg [3:0]  d3_read_index;

    // The hold reaches the decode registers through a clock gate rather
    // than a load enable on every flop, to keep its fanout small.
    wire decode_clock;

    clock_gate decode_clock_gate (
        .clock       (clock),
        .enable      (~hold),
        .test_enable (scan_enable),
        .gated_clock (decode_clock)
    );

    always @(posedge decode_clock or negedge reset_n) begin
        if (!reset_n) begin
            d2_instruction        <= 32'd0;
            d2_pc                 <= 10'd0;
            d2_loop_end           <= 1'b0;
            d3_instruction        <= 32'd0;
            d3_next_pc            <= 10'd0;
            d3_loop_tag           <= 1'b0;
            d3_scalar_active      <= 1'b0;
            d3_scalar_function    <= 6'd0;
            d3_scalar_destination <= 4'd0;
            d3_scalar_source_a    <= 4'd0;
            d3_scalar_source_b    <= 4'd0;
            d3_scalar_immediate_a <= 1'b0;
            d3_scalar_immediate_b <= 1'b0;
            d3_writes_register    <= 1'b0;
            d3_writes_flag        <= 1'b0;
            d3_reads_a            <= 1'b0;
            d3_reads_b            <= 1'b0;
            d3_mac_active         <= 1'b0;
            d3_unit_load          <= 1'b0;
            d3_unit_store         <= 1'b0;
            d3_source_used        <= 1'b0;
            d3_read_index         <= 4'd0;
        end else begin
            d2_instruction        <= d1_instruction;
            d2_pc                 <= d1_pc;
            d2_loop_end           <= d1_loop_end;
            d3_instruction        <= d2_instruction;
            d3_next_pc            <= d2_pc + 10'd1;
            d3_loop_tag           <= d2_loop_end;
            d3_scalar_active      <= scalar_active;
            d3_scalar_function    <= scalar_function;
            d3_scalar_destination <= scalar_destination;
            d3_scalar_source_a    <= scalar_source_a;
            d3_scalar_source_b    <= scalar_source_b;
            d3_scalar_immediate_a <= scalar_immediate_a;
            d3_scalar_immediate_b <= scalar_immediate_b;
            d3_writes_register    <= d2_writes_register;
            d3_writes_flag        <= d2_writes_flag;
            d3_reads_a            <= d2_reads_a;
            d3_reads_b            <= d2_reads_b;
            d3_mac_active         <= d2_mac_active;
            d3_unit_load          <= d2_unit_load;
            d3_unit_store         <= d2_unit_store;
            d3_source_used        <= d2_source_used;
            d3_read_index         <= d2_read_index;
        end
    end

    // Valid bits stay on the free-running clock, because a restart must
    // clear them in a cycle in which a bank stall holds the front end.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
        end else if (restart) begin
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
        end else if (~hold) begin
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
        end
    end

    assign decode_busy = d2_valid | d3_valid;

    // Each address unit decodes its slot from its own copy of the form
    // bits that choose the field (wide, MEM, MEM on unit 1), because
    // d3_form fans out over the whole decode. The copies load with
    // d3_form, on the same clock gate. The keep on each block, d3_form's
    // included, stops synthesis from merging them back into one flop.
    reg [2:0] d3_unit0_form;
    reg [2:0] d3_unit1_form;

    (* keep *)
    always @(posedge decode_clock or negedge reset_n) begin
        if (!reset_n)
            d3_form <= 18'd0;
        else
            d3_form <= d2_form;
    end

    (* keep *)
    always @(posedge decode_clock or negedge reset_n) begin
        if (!reset_n)
            d3_unit0_form <= 3'd0;
        else
            d3_unit0_form <= {d2_form[17], d2_form[12], d2_form[1]};
    end

    (* keep *)
    always @(posedge decode_clock or negedge reset_n) begin
        if (!reset_n)
            d3_unit1_form <= 3'd0;
        else
            d3_unit1_form <= {d2_form[17], d2_form[12], d2_form[1]};
    end

    // D3 form
    wire d3_is_wide    = d3_form[17];
    wire is_alui       = d3_form[16];
    wire is_ldi        = d3_form[15];
    wire is_ldih       = d3_form[14];
    wire is_mac        = d3_form[13];
    wire is_mem        = d3_form[12];
    wire is_areg       = d3_form[11];
    wire is_movs_write = d3_form[10];
    wire is_halt       = d3_form[9];
    wire is_br         = d3_form[8];
    wire is_jr         = d3_form[7];
    wire is_loop       = d3_form[6];
    wire is_loopr      = d3_form[5];
    wire is_lpop       = d3_form[4];
    wire is_brl        = d3_form[3];
    wire is_event      = d3_form[2];
    wire mem_unit1     = d3_form[1];
    wire is_movs       = d3_form[0];

    // A held D3 keeps its wide word here, because the capture registers
    // take D2's word at the end of the first held cycle. The copy loads
    // whenever the capture registers do, so its enable is registered too.
    // Bits 29:0 of a wide word are reserved and are not read.
    reg  [127:30] wide_skid;
    wire [127:30] wide_word;
    assign wide_word = held ? wide_skid : {wide_word_high, wide_word_low[63:30]};

    wire wide_skid_clock;

    clock_gate wide_skid_clock_gate (
        .clock       (clock),
        .enable      (~held & d3_valid & d3_is_wide),
        .test_enable (scan_enable),
        .gated_clock (wide_skid_clock)
    );

    always @(posedge wide_skid_clock or negedge reset_n) begin
        if (!reset_n)
            wide_skid <= 98'd0;
        else
            wide_skid <= {wide_word_high, wide_word_low[63:30]};
    end

    // Copies of held for the address-unit fields, loaded with held in
    // every cycle, so that the skid select of those fields is off held
    reg held_unit0;
    reg held_unit1;

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            held_unit0 <= 1'b0;
        else
            held_unit0 <= hold;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            held_unit1 <= 1'b0;
        else
            held_unit1 <= hold;
    end

    // ------------------------------------------------------------------
    // D3: predicate
    // ------------------------------------------------------------------

    reg  [7:1] flags;
    wire [7:0] flag_values;
    wire       predicate;

    assign flag_values = {flags, 1'b1};
    assign predicate   = flag_values[d3_instruction[30:28]] ^ d3_instruction[31];

    // Compare results are registered here first and written one cycle
    // after E2, which takes the ALU compare out of the flag path. The
    // scoreboard keeps a flag pending for that extra cycle.
    reg       e3_flag_write_0;
    reg [2:0] e3_flag_index_0;
    reg       e3_flag_value_0;
    reg       e3_flag_write_1;
    reg [2:0] e3_flag_index_1;
    reg       e3_flag_value_1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            e3_flag_write_0 <= 1'b0;
            e3_flag_index_0 <= 3'd0;
            e3_flag_value_0 <= 1'b0;
            e3_flag_write_1 <= 1'b0;
            e3_flag_index_1 <= 3'd0;
            e3_flag_value_1 <= 1'b0;
        end else begin
            e3_flag_write_0 <= flag_write_0 & (flag_index_0 != 3'd0);
            e3_flag_index_0 <= flag_index_0;
            e3_flag_value_0 <= flag_value_0;
            e3_flag_write_1 <= flag_write_1 & (flag_index_1 != 3'd0);
            e3_flag_index_1 <= flag_index_1;
            e3_flag_value_1 <= flag_value_1;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flags <= 7'd0;
        end else begin
            if (e3_flag_write_0)
                flags[e3_flag_index_0] <= e3_flag_value_0;
            if (e3_flag_write_1)
                flags[e3_flag_index_1] <= e3_flag_value_1;
        end
    end

    // ------------------------------------------------------------------
    // D3: slots
    // ------------------------------------------------------------------

    wire [16:0] wide_mac0   = wide_word[127:111];
    wire [16:0] wide_mac1   = wide_word[110:94];
    wire [17:0] wide_alu0   = wide_word[93:76];
    wire [17:0] wide_alu1   = wide_word[75:58];
    wire [13:0] wide_unit0  = wide_word[57:44];
    wire [13:0] wide_unit1  = wide_word[43:30];

    wire wide_alu0_active  = wide_alu0 != 18'd0;
    wire wide_alu1_active  = wide_alu1 != 18'd0;
    wire wide_mac0_active  = mac_operation(wide_mac0[16:14]);
    wire wide_mac1_active  = mac_operation(wide_mac1[16:14]);

    wire wide_alu0_writes_register = wide_alu0_active & (wide_alu0[17:12] < 6'd22);
    wire wide_alu1_writes_register = wide_alu1_active & (wide_alu1[17:12] < 6'd22);
    wire wide_alu0_writes_flag     = wide_alu0_active & writes_flag(wide_alu0[17:12]);
    wire wide_alu1_writes_flag     = wide_alu1_active & writes_flag(wide_alu1[17:12]);

    // ALU lane 0
    wire        lane0_active      = d3_is_wide ? wide_alu0_active  : d3_scalar_active;
    wire [5:0]  lane0_function    = d3_is_wide ? wide_alu0[17:12]  : d3_scalar_function;
    wire [3:0]  lane0_destination = d3_is_wide ? wide_alu0[11:8]   : d3_scalar_destination;
    wire [3:0]  lane0_source_a    = d3_is_wide ? wide_alu0[7:4]    : d3_scalar_source_a;
    wire [3:0]  lane0_source_b    = d3_is_wide ? wide_alu0[3:0]    : d3_scalar_source_b;
    wire        lane0_immediate_a = ~d3_is_wide & d3_scalar_immediate_a;
    wire        lane0_immediate_b = ~d3_is_wide & d3_scalar_immediate_b;

    reg [31:0] lane0_immediate;

    always @(*) begin
        if (is_alui)
            lane0_immediate = {{22{d3_instruction[9]}}, d3_instruction[9:0]};
        else if (is_ldi)
            lane0_immediate = {{16{d3_instruction[15]}}, d3_instruction[15:0]};
        else if (is_ldih)
            lane0_immediate = {16'd0, d3_instruction[15:0]};
        else if (is_brl)
            lane0_immediate = {22'd0, d3_next_pc};
        else
            lane0_immediate = 32'd0;
    end

    wire lane0_writes_register = d3_is_wide ? wide_alu0_writes_register : d3_writes_register;
    wire lane0_writes_flag     = d3_is_wide ? wide_alu0_writes_flag     : d3_writes_flag;

    // MAC lane 0 and the address units
    wire [16:0] lane0_mac   = d3_is_wide ? wide_mac0 : (is_mac ? d3_instruction[16:0] : 17'd0);
    wire [16:0] lane1_mac   = d3_is_wide ? wide_mac1 : 17'd0;
    wire [17:0] lane1_alu   = d3_is_wide ? wide_alu1 : 18'd0;
    wire [13:0] unit0_field = d3_is_wide ? wide_unit0 : ((is_mem & ~mem_unit1) ? d3_instruction[13:0] : 14'd0);
    wire [13:0] unit1_field = d3_is_wide ? wide_unit1 : ((is_mem & mem_unit1) ? d3_instruction[13:0] : 14'd0);

    wire lane1_active = d3_is_wide & wide_alu1_active;
    wire mac0_active  = d3_is_wide ? wide_mac0_active : d3_mac_active;
    wire mac1_active  = d3_is_wide & wide_mac1_active;

    wire unit0_load  = unit0_field[13:12] == 2'd1;
    wire unit1_load  = unit1_field[13:12] == 2'd1;

    // Address-unit slots from the copies
    wire unit0_is_wide = d3_unit0_form[2];
    wire unit0_is_mem  = d3_unit0_form[1] & ~d3_unit0_form[0];
    wire unit1_is_wide = d3_unit1_form[2];
    wire unit1_is_mem  = d3_unit1_form[1] & d3_unit1_form[0];

    wire [13:0] unit0_wide_field = held_unit0 ? wide_skid[57:44] : wide_word_low[57:44];
    wire [13:0] unit1_wide_field = held_unit1 ? wide_skid[43:30] : wide_word_low[43:30];
    wire [13:0] unit0_slot_field = unit0_is_wide ? unit0_wide_field : (unit0_is_mem ? d3_instruction[13:0] : 14'd0);
    wire [13:0] unit1_slot_field = unit1_is_wide ? unit1_wide_field : (unit1_is_mem ? d3_instruction[13:0] : 14'd0);

    // ------------------------------------------------------------------
    // D3: register use
    // ------------------------------------------------------------------

    // Read in D3: store data and the register sources of JR, LOOPR and
    // AREG. Read in B: ALU and MAC operands. A MAC accumulator is read in
    // E4 and is never behind an older write.
    function uses_second;
        input [5:0] code;
        begin
            uses_second = ((code >= 6'd1) & (code <= 6'd11))
                        | ((code >= 6'd19) & (code <= 6'd21))
                        | ((code >= 6'd24) & (code <= 6'd29));
        end
    endfunction

    function writes_flag;
        input [5:0] code;
        begin
            writes_flag = (code >= 6'd24) & (code <= 6'd29);
        end
    endfunction

    function mac_operation;
        input [2:0] code;
        begin
            mac_operation = (code != 3'd0) & (code < 3'd5);
        end
    endfunction

    function wide_hazard;
        input [127:30] word;
        input [15:0]   store;
        input [15:0]   b;
        input [15:0]   alu;
        reg            alu0_used;
        reg            alu1_used;
        reg            mac0_used;
        reg            mac1_used;
        begin
            alu0_used = word[93:76] != 18'd0;
            alu1_used = word[75:58] != 18'd0;
            mac0_used = mac_operation(word[127:125]);
            mac1_used = mac_operation(word[110:108]);
            wide_hazard = (word[57] & store[word[49:46]])
                        | (word[43] & store[word[35:32]])
                        | (alu0_used & b[word[83:80]])
                        | (alu0_used & uses_second(word[93:88]) & b[word[79:76]])
                        | (alu1_used & b[word[65:62]])
                        | (alu1_used & uses_second(word[75:70]) & b[word[61:58]])
                        | (mac0_used & b[word[120:117]])
                        | (mac0_used & b[word[115:112]])
                        | (mac1_used & b[word[103:100]])
                        | (mac1_used & b[word[98:95]])
                        | ((word[57:56] == 2'd1) & b[word[49:46]])
                        | ((word[43:42] == 2'd1) & b[word[35:32]])
                        | (alu0_used & (word[93:88] < 6'd22) & alu[word[87:84]])
                        | (alu1_used & (word[75:70] < 6'd22) & alu[word[69:66]]);
        end
    endfunction

    function [15:0] select;
        input       enable;
        input [3:0] index;
        begin
            select = {15'd0, enable} << index;
        end
    endfunction

    // A scalar MEM reads its store data through port 0 for either unit.
    assign read_address_0 = unit0_is_wide ? unit0_wide_field[5:2] : d3_read_index;
    assign read_address_1 = unit1_slot_field[5:2];

    // F0 is never marked, because it can't be written.
    wire [15:0] load_writes = select(unit0_load, unit0_field[5:2])
                            | select(unit1_load, unit1_field[5:2]);
    wire [15:0] alu_writes  = select(lane0_writes_register, lane0_destination)
                            | select(d3_is_wide & wide_alu1_writes_register, lane1_alu[11:8]);
    wire [15:0] mac_writes  = select(mac0_active, lane0_mac[13:10])
                            | select(mac1_active, lane1_mac[13:10]);
    wire [7:0]  flag_writes = (({7'd0, lane0_writes_flag} << lane0_destination[2:0])
                            | ({7'd0, d3_is_wide & wide_alu1_writes_flag} << lane1_alu[10:8]))
                            & 8'hFE;

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    // One set of pending writes for each stage from A to E5. A load writes
    // at the end of B, an ALU result and a flag at the end of E3 and a MAC
    // result at the end of E5. Reads see the register flops, so an older
    // write is ready for a read once it has landed. Store data and the B
    // operands also take ALU results in E3 and MAC results in E5 from their
    // registers, so for them those stages are not pending. The last stage
    // of each kind lives only in the unions below.
    reg [15:0] load_a;
    reg [15:0] load_m;
    reg [15:0] alu_a;
    reg [15:0] alu_m;
    reg [15:0] alu_b;
    reg [15:0] alu_e2;
    reg [15:0] mac_a;
    reg [15:0] mac_m;
    reg [15:0] mac_b;
    reg [15:0] mac_e2;
    reg [15:0] mac_e3;
    reg [15:0] mac_e4;
    reg [7:0]  flag_a;
    reg [7:0]  flag_m;
    reg [7:0]  flag_b;
    reg [7:0]  flag_e2;

    // The unions that the hazard checks read are registers of their own,
    // built from the next state of the stage sets, so each check is one
    // lookup and the hold is one AND-OR tree.
    reg [15:0] busy_any;
    reg [15:0] busy_store;
    reg [15:0] busy_b;
    reg [15:0] busy_alu;
    reg [7:0]  busy_flag;

    // The wide-form check runs on the captured word and on the skid copy
    // side by side, so the skid select comes after the lookups.
    wire hazard_wide = held ? wide_hazard(wide_skid, busy_store, busy_b, busy_alu)
                            : wide_hazard({wide_word_high, wide_word_low[63:30]}, busy_store, busy_b, busy_alu);

    // scalar forms, whose enables are low for a wide instruction
    // An AREG source is forwarded like store data, JR and LOOPR sources are not
    wire hazard_scalar = (d3_source_used & ~is_areg & busy_any[d3_read_index])
                       | (d3_source_used & is_areg & busy_store[d3_read_index])
                       | (d3_unit_store & busy_store[d3_read_index])
                       | (d3_reads_a & busy_b[d3_scalar_source_a])
                       | (d3_reads_b & busy_b[d3_scalar_source_b])
                       | (d3_mac_active & busy_b[d3_instruction[9:6]])
                       | (d3_mac_active & busy_b[d3_instruction[4:1]])
                       | (d3_unit_load & busy_b[d3_instruction[5:2]])
                       | (d3_writes_register & busy_alu[d3_scalar_destination]);

    wire hazard_flag = busy_flag[d3_instruction[30:28]];

    wire hazard = (d3_is_wide & hazard_wide) | hazard_scalar | hazard_flag;

    // The instruction behind a redirect is dropped in D3 and holds nothing.
    wire d3_live = d3_valid & ~restart;

    assign hold     = bank_stall | (d3_live & hazard);
    assign d3_issue = d3_live & ~hold;

    wire execute = d3_issue & predicate;

    wire [15:0] new_load = execute ? load_writes : 16'd0;
    wire [15:0] new_alu  = execute ? alu_writes : 16'd0;
    wire [15:0] new_mac  = execute ? mac_writes : 16'd0;
    wire [7:0]  new_flag = execute ? flag_writes : 8'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_a     <= 16'd0;
            load_m     <= 16'd0;
            alu_a      <= 16'd0;
            alu_m      <= 16'd0;
            alu_b      <= 16'd0;
            alu_e2     <= 16'd0;
            mac_a      <= 16'd0;
            mac_m      <= 16'd0;
            mac_b      <= 16'd0;
            mac_e2     <= 16'd0;
            mac_e3     <= 16'd0;
            mac_e4     <= 16'd0;
            flag_a     <= 8'd0;
            flag_m     <= 8'd0;
            flag_b     <= 8'd0;
            flag_e2    <= 8'd0;
            busy_any   <= 16'd0;
            busy_store <= 16'd0;
            busy_b     <= 16'd0;
            busy_alu   <= 16'd0;
            busy_flag  <= 8'd0;
        end else if (~bank_stall) begin
            load_a     <= new_load;
            load_m     <= load_a;
            alu_a      <= new_alu;
            alu_m      <= alu_a;
            alu_b      <= alu_m;
            alu_e2     <= alu_b;
            mac_a      <= new_mac;
            mac_m      <= mac_a;
            mac_b      <= mac_m;
            mac_e2     <= mac_b;
            mac_e3     <= mac_e2;
            mac_e4     <= mac_e3;
            flag_a     <= new_flag;
            flag_m     <= flag_a;
            flag_b     <= flag_m;
            flag_e2    <= flag_b;
            busy_any   <= new_load | new_alu | new_mac
                        | load_a | load_m | alu_a | alu_m | alu_b | alu_e2
                        | mac_a | mac_m | mac_b | mac_e2 | mac_e3 | mac_e4;
            busy_store <= new_load | new_alu | new_mac
                        | load_a | load_m | alu_a | alu_m | alu_b
                        | mac_a | mac_m | mac_b | mac_e2 | mac_e3;
            busy_b     <= new_alu | new_mac | mac_a | mac_m;
            busy_alu   <= new_mac | mac_a;
            busy_flag  <= new_flag | flag_a | flag_m | flag_b | flag_e2;
        end
    end

    // ------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------

    assign alu0_valid       = execute & lane0_active;
    assign alu0_function    = lane0_function;
    assign alu0_destination = lane0_destination;
    assign alu0_source_a    = lane0_source_a;
    assign alu0_source_b    = lane0_source_b;
    assign alu0_immediate_a = lane0_immediate_a;
    assign alu0_immediate_b = lane0_immediate_b;
    assign alu0_immediate   = lane0_immediate;

    assign alu1_valid       = execute & lane1_active;
    assign alu1_function    = lane1_alu[17:12];
    assign alu1_destination = lane1_alu[11:8];
    assign alu1_source_a    = lane1_alu[7:4];
    assign alu1_source_b    = lane1_alu[3:0];

    assign mac0_valid = execute & mac0_active;
    assign mac0_slot  = lane0_mac;
    assign mac1_valid = execute & mac1_active;
    assign mac1_slot  = lane1_mac;

    assign unit0_valid      = execute & (unit0_slot_field[13:12] != 2'd0);
    assign unit0_slot       = unit0_slot_field[13:1];
    assign unit0_store_data = read_data_0;
    assign unit1_valid      = execute & (unit1_slot_field[13:12] != 2'd0);
    assign unit1_slot       = unit1_slot_field[13:1];
    assign unit1_store_data = unit1_is_wide ? read_data_1 : read_data_0;

    assign areg_unit0 = execute & is_areg & ~d3_instruction[23];
    assign areg_unit1 = execute & is_areg & d3_instruction[23];
    assign areg_kind  = d3_instruction[22:21];
    assign areg_index = d3_instruction[20:18];
    assign areg_value = d3_instruction[17] ? read_data_0[15:0] : d3_instruction[15:0];

    assign areg_from_register = d3_instruction[17];
    assign areg_source        = d3_instruction[3:0];

    // A LOOP or LOOPR travels to E2 as a special access of its own kind,
    // which no special register decodes, so that LOOP_OVERFLOW is set as it
    // leaves E2, in program order with the MOVS reads and writes of STATUS.
    assign special_valid = execute & (is_movs | is_event | is_loop | is_loopr);
    assign special_kind  = is_event ? SPECIAL_EVENT
                         : (is_loop | is_loopr) ? SPECIAL_LOOP
                         : (is_movs_write ? SPECIAL_WRITE : SPECIAL_READ);
    assign special_index = d3_instruction[22:16];
    assign special_event = d3_instruction[5:0];

    // ------------------------------------------------------------------
    // Control flow
    // ------------------------------------------------------------------

    // LOOP, LOOPR and LPOP refetch from the next address, so the fetch copy
    // of the loop stack sees the new level before the body is fetched.
    // Program control registers all of these and acts one cycle later.
    wire taken_branch = execute & (is_br | is_jr | is_brl);
    wire refetch      = execute & (is_loop | is_loopr | is_lpop | is_halt);

    assign d3_loop_end         = d3_loop_tag;
    assign d3_branch_taken     = taken_branch;
    assign d3_redirect         = taken_branch | refetch;
    assign d3_redirect_target  = is_jr ? read_data_0[9:0] : ((is_br | is_brl) ? d3_instruction[9:0] : d3_next_pc);
    assign d3_halt             = execute & is_halt;
    assign d3_loop_push        = execute & (is_loop | is_loopr);
    assign d3_loop_start       = d3_next_pc;
    assign d3_loop_end_address = d3_instruction[9:0];
    assign d3_loop_count       = is_loopr ? read_data_0[9:0] : d3_instruction[19:10];
    assign d3_loop_pop         = execute & is_lpop;

endmodule
