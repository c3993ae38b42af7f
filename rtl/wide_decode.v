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
    output wire [7:0]  wide_address,
    input  wire [63:30] wide_word_low,
    input  wire [63:0] wide_word_high,

    // pipeline control
    input  wire        bank_stall,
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

    // ------------------------------------------------------------------
    // D1: wide-table address
    // ------------------------------------------------------------------

    assign wide_enable  = d1_valid & (d1_instruction[27:24] == OPCODE_WIDE) & ~hold;
    assign wide_address = d1_instruction[7:0];

    // ------------------------------------------------------------------
    // D2 and D3 registers
    // ------------------------------------------------------------------

    reg        d2_valid;
    reg [31:0] d2_instruction;
    reg [9:0]  d2_pc;
    reg        d2_loop_end;

    reg        d3_valid;
    reg [31:0] d3_instruction;
    reg [9:0]  d3_pc;
    reg        d3_loop_tag;

    // The instruction form is decoded in D2 and registered, which takes
    // the opcode compare out of the scoreboard path in D3.
    wire [3:0] d2_opcode  = d2_instruction[27:24];
    wire [3:0] d2_control = d2_instruction[23:20];
    wire       d2_is_ctrl = d2_opcode == OPCODE_CTRL;
    wire       d2_is_movs = d2_opcode == OPCODE_MOVS;

    wire [19:0] d2_form = {d2_opcode == OPCODE_WIDE,
                           d2_opcode == OPCODE_ALU,
                           d2_opcode == OPCODE_ALUI,
                           d2_opcode == OPCODE_LDI,
                           d2_opcode == OPCODE_LDIH,
                           d2_opcode == OPCODE_MAC,
                           d2_opcode == OPCODE_MEM,
                           d2_opcode == OPCODE_AREG,
                           d2_is_movs & ~d2_instruction[23],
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

    reg [19:0] d3_form;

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
            d2_valid       <= 1'b0;
            d2_instruction <= 32'd0;
            d2_pc          <= 10'd0;
            d2_loop_end    <= 1'b0;
            d3_valid       <= 1'b0;
            d3_instruction <= 32'd0;
            d3_pc          <= 10'd0;
            d3_loop_tag    <= 1'b0;
            d3_form        <= 20'd0;
        end else begin
            d2_valid       <= d1_valid & ~d3_redirect;
            d2_instruction <= d1_instruction;
            d2_pc          <= d1_pc;
            d2_loop_end    <= d1_loop_end;
            d3_valid       <= d2_valid & ~d3_redirect;
            d3_instruction <= d2_instruction;
            d3_pc          <= d2_pc;
            d3_loop_tag    <= d2_loop_end;
            d3_form        <= d2_form;
        end
    end

    assign decode_busy = d2_valid | d3_valid;

    // D3 form
    wire d3_is_wide    = d3_form[19];
    wire is_alu        = d3_form[18];
    wire is_alui       = d3_form[17];
    wire is_ldi        = d3_form[16];
    wire is_ldih       = d3_form[15];
    wire is_mac        = d3_form[14];
    wire is_mem        = d3_form[13];
    wire is_areg       = d3_form[12];
    wire is_movs_read  = d3_form[11];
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

    // The wide-table capture registers take every read, so a held wide word
    // is copied here before the read that D2 has in flight replaces it.
    // Bits 29:0 of a wide word are reserved and are not read.
    reg          wide_skid_valid;
    reg  [127:30] wide_skid;
    wire [127:30] wide_word;
    assign wide_word  = wide_skid_valid ? wide_skid : {wide_word_high, wide_word_low[63:30]};

    wire wide_skid_load = hold & d3_valid & d3_is_wide & ~wide_skid_valid;
    wire wide_skid_clock;

    clock_gate wide_skid_clock_gate (
        .clock       (clock),
        .enable      (wide_skid_load),
        .test_enable (scan_enable),
        .gated_clock (wide_skid_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            wide_skid_valid <= 1'b0;
        else
            wide_skid_valid <= hold & (wide_skid_valid | wide_skid_load);
    end

    always @(posedge wide_skid_clock or negedge reset_n) begin
        if (!reset_n)
            wide_skid <= 98'd0;
        else
            wide_skid <= {wide_word_high, wide_word_low[63:30]};
    end

    // ------------------------------------------------------------------
    // D3: predicate
    // ------------------------------------------------------------------

    reg  [7:1] flags;
    wire [7:0] flag_values;
    wire       predicate;

    assign flag_values = {flags, 1'b1};
    assign predicate   = flag_values[d3_instruction[30:28]] ^ d3_instruction[31];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flags <= 7'd0;
        end else begin
            if (flag_write_0 & (flag_index_0 != 3'd0))
                flags[flag_index_0] <= flag_value_0;
            if (flag_write_1 & (flag_index_1 != 3'd0))
                flags[flag_index_1] <= flag_value_1;
        end
    end

    // ------------------------------------------------------------------
    // D3: instruction forms
    // ------------------------------------------------------------------


    wire [9:0] next_pc = d3_pc + 10'd1;

    // wide slots
    wire [16:0] wide_mac0   = wide_word[127:111];
    wire [16:0] wide_mac1   = wide_word[110:94];
    wire [17:0] wide_alu0   = wide_word[93:76];
    wire [17:0] wide_alu1   = wide_word[75:58];
    wire [13:0] wide_unit0  = wide_word[57:44];
    wire [13:0] wide_unit1  = wide_word[43:30];

    // ALU lane 0
    reg        lane0_active;
    reg [5:0]  lane0_function;
    reg [3:0]  lane0_destination;
    reg [3:0]  lane0_source_a;
    reg [3:0]  lane0_source_b;
    reg        lane0_immediate_a;
    reg        lane0_immediate_b;
    reg [31:0] lane0_immediate;

    always @(*) begin
        lane0_active      = 1'b0;
        lane0_function    = FUNCTION_MOV;
        lane0_destination = 4'd0;
        lane0_source_a    = 4'd0;
        lane0_source_b    = 4'd0;
        lane0_immediate_a = 1'b0;
        lane0_immediate_b = 1'b0;
        lane0_immediate   = 32'd0;
        if (d3_is_wide) begin
            lane0_active      = wide_alu0 != 18'd0;
            lane0_function    = wide_alu0[17:12];
            lane0_destination = wide_alu0[11:8];
            lane0_source_a    = wide_alu0[7:4];
            lane0_source_b    = wide_alu0[3:0];
        end else if (is_alu) begin
            lane0_active      = d3_instruction[17:0] != 18'd0;
            lane0_function    = d3_instruction[17:12];
            lane0_destination = d3_instruction[11:8];
            lane0_source_a    = d3_instruction[7:4];
            lane0_source_b    = d3_instruction[3:0];
        end else if (is_alui) begin
            lane0_active      = 1'b1;
            lane0_function    = d3_instruction[23:18];
            lane0_destination = d3_instruction[17:14];
            lane0_source_a    = d3_instruction[13:10];
            lane0_immediate_b = 1'b1;
            lane0_immediate   = {{22{d3_instruction[9]}}, d3_instruction[9:0]};
        end else if (is_ldi) begin
            lane0_active      = 1'b1;
            lane0_destination = d3_instruction[23:20];
            lane0_immediate_a = 1'b1;
            lane0_immediate   = {{16{d3_instruction[15]}}, d3_instruction[15:0]};
        end else if (is_ldih) begin
            lane0_active      = 1'b1;
            lane0_function    = FUNCTION_PACK;
            lane0_destination = d3_instruction[23:20];
            lane0_source_b    = d3_instruction[23:20];
            lane0_immediate_a = 1'b1;
            lane0_immediate   = {16'd0, d3_instruction[15:0]};
        end else if (is_brl) begin
            lane0_active      = 1'b1;
            lane0_destination = 4'd15;
            lane0_immediate_a = 1'b1;
            lane0_immediate   = {22'd0, next_pc};
        end else if (is_movs_read) begin
            lane0_active      = 1'b1;
            lane0_destination = d3_instruction[15:12];
            lane0_immediate_a = 1'b1;
        end else if (is_movs_write) begin
            lane0_active      = 1'b1;
            lane0_source_a    = d3_instruction[15:12];
        end
    end

    // MAC lane 0 and the address units
    wire [16:0] lane0_mac   = d3_is_wide ? wide_mac0 : (is_mac ? d3_instruction[16:0] : 17'd0);
    wire [16:0] lane1_mac   = d3_is_wide ? wide_mac1 : 17'd0;
    wire [17:0] lane1_alu   = d3_is_wide ? wide_alu1 : 18'd0;
    wire [13:0] unit0_field = d3_is_wide ? wide_unit0 : ((is_mem & ~mem_unit1) ? d3_instruction[13:0] : 14'd0);
    wire [13:0] unit1_field = d3_is_wide ? wide_unit1 : ((is_mem & mem_unit1) ? d3_instruction[13:0] : 14'd0);

    // ------------------------------------------------------------------
    // D3: register use
    // ------------------------------------------------------------------

    // Read in D3: store data and the register sources of JR, LOOPR and
    // AREG. Read in B: ALU and MAC operands. A MAC accumulator is read in
    // E4 and is never behind an older write.
    wire lane0_writes_register = lane0_active & (lane0_function < 6'd22) & ~is_movs_write;
    wire lane0_writes_flag     = lane0_active & (lane0_function[5:3] == 3'b011) & (lane0_function[2:0] != 3'b110)
                               & (lane0_function[2:0] != 3'b111);
    wire lane0_reads_a         = lane0_active & ~lane0_immediate_a;
    wire lane0_reads_b         = lane0_active & ~lane0_immediate_b & (is_ldih | uses_second(lane0_function));

    wire lane1_active          = lane1_alu != 18'd0;
    wire lane1_writes_register = lane1_active & (lane1_alu[17:12] < 6'd22);
    wire lane1_writes_flag     = lane1_active & (lane1_alu[17:15] == 3'b011) & (lane1_alu[14:13] != 2'b11);
    wire lane1_reads_b         = lane1_active & uses_second(lane1_alu[17:12]);

    wire mac0_active = (lane0_mac[16:14] != 3'd0) & (lane0_mac[16:14] < 3'd5);
    wire mac1_active = (lane1_mac[16:14] != 3'd0) & (lane1_mac[16:14] < 3'd5);

    wire unit0_load  = unit0_field[13:12] == 2'd1;
    wire unit0_store = unit0_field[13];
    wire unit1_load  = unit1_field[13:12] == 2'd1;
    wire unit1_store = unit1_field[13];

    wire scalar_source_used = is_jr | is_loopr | (is_areg & d3_instruction[17]);
    wire [3:0] scalar_source = is_areg ? d3_instruction[3:0] : d3_instruction[19:16];

    function uses_second;
        input [5:0] code;
        begin
            uses_second = ((code >= 6'd1) & (code <= 6'd11))
                        | ((code >= 6'd19) & (code <= 6'd21))
                        | ((code >= 6'd24) & (code <= 6'd29));
        end
    endfunction

    function [15:0] select;
        input       enable;
        input [3:0] index;
        begin
            select = {15'd0, enable} << index;
        end
    endfunction

    // The store of a scalar MEM for unit 1 reads through port 0.
    wire scalar_store = is_mem & mem_unit1 & unit1_store;

    assign read_address_0 = scalar_source_used ? scalar_source
                          : scalar_store       ? unit1_field[5:2]
                          :                      unit0_field[5:2];
    assign read_address_1 = unit1_field[5:2];

    wire [15:0] load_writes = select(unit0_load, unit0_field[5:2])
                            | select(unit1_load, unit1_field[5:2]);
    wire [15:0] alu_writes  = select(lane0_writes_register, lane0_destination)
                            | select(lane1_writes_register, lane1_alu[11:8]);
    wire [15:0] mac_writes  = select(mac0_active, lane0_mac[13:10])
                            | select(mac1_active, lane1_mac[13:10]);
    wire [7:0]  flag_writes = ({7'd0, lane0_writes_flag} << lane0_destination[2:0])
                            | ({7'd0, lane1_writes_flag} << lane1_alu[10:8]);

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    // One set of pending writes for each stage from A to E4. A load writes
    // at the end of B, an ALU result or flag at the end of E2 and a MAC
    // result at the end of E4. Reads see the register flops, so an older
    // write is ready for a read in stage r once it lands before stage r.
    reg [15:0] load_a;
    reg [15:0] load_m;
    reg [15:0] load_b;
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

    wire [15:0] pending_any = load_a | load_m | load_b
                            | alu_a | alu_m | alu_b | alu_e2
                            | mac_a | mac_m | mac_b | mac_e2 | mac_e3 | mac_e4;
    wire [15:0] pending_b   = alu_a | mac_a | mac_m | mac_b;
    wire [15:0] pending_alu = mac_a | mac_m;
    wire [7:0]  pending_flag = flag_a | flag_m | flag_b | flag_e2;

    // Each field indexes its pending set directly, which keeps the
    // scoreboard to a few levels of logic after the wide word.
    wire hazard_d3 = (scalar_source_used & pending_any[scalar_source])
                   | (unit0_store & pending_any[unit0_field[5:2]])
                   | (unit1_store & pending_any[unit1_field[5:2]]);

    wire hazard_b = (lane0_reads_a & pending_b[lane0_source_a])
                  | (lane0_reads_b & pending_b[lane0_source_b])
                  | (lane1_active & pending_b[lane1_alu[7:4]])
                  | (lane1_reads_b & pending_b[lane1_alu[3:0]])
                  | (mac0_active & pending_b[lane0_mac[9:6]])
                  | (mac0_active & pending_b[lane0_mac[4:1]])
                  | (mac1_active & pending_b[lane1_mac[9:6]])
                  | (mac1_active & pending_b[lane1_mac[4:1]])
                  | (unit0_load & pending_b[unit0_field[5:2]])
                  | (unit1_load & pending_b[unit1_field[5:2]]);

    wire hazard_write = (lane0_writes_register & pending_alu[lane0_destination])
                      | (lane1_writes_register & pending_alu[lane1_alu[11:8]]);

    wire hazard_flag = pending_flag[d3_instruction[30:28]] & (d3_instruction[30:28] != 3'd0);

    wire hazard = hazard_d3 | hazard_b | hazard_write | hazard_flag;

    assign hold     = bank_stall | (d3_valid & hazard);
    assign d3_issue = d3_valid & ~hold;

    wire execute = d3_issue & predicate;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_a  <= 16'd0;
            load_m  <= 16'd0;
            load_b  <= 16'd0;
            alu_a   <= 16'd0;
            alu_m   <= 16'd0;
            alu_b   <= 16'd0;
            alu_e2  <= 16'd0;
            mac_a   <= 16'd0;
            mac_m   <= 16'd0;
            mac_b   <= 16'd0;
            mac_e2  <= 16'd0;
            mac_e3  <= 16'd0;
            mac_e4  <= 16'd0;
            flag_a  <= 8'd0;
            flag_m  <= 8'd0;
            flag_b  <= 8'd0;
            flag_e2 <= 8'd0;
        end else if (~bank_stall) begin
            load_a  <= execute ? load_writes : 16'd0;
            load_m  <= load_a;
            load_b  <= load_m;
            alu_a   <= execute ? alu_writes : 16'd0;
            alu_m   <= alu_a;
            alu_b   <= alu_m;
            alu_e2  <= alu_b;
            mac_a   <= execute ? mac_writes : 16'd0;
            mac_m   <= mac_a;
            mac_b   <= mac_m;
            mac_e2  <= mac_b;
            mac_e3  <= mac_e2;
            mac_e4  <= mac_e3;
            flag_a  <= execute ? flag_writes : 8'd0;
            flag_m  <= flag_a;
            flag_b  <= flag_m;
            flag_e2 <= flag_b;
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

    assign unit0_valid      = execute & (unit0_field[13:12] != 2'd0);
    assign unit0_slot       = unit0_field[13:1];
    assign unit0_store_data = read_data_0;
    assign unit1_valid      = execute & (unit1_field[13:12] != 2'd0);
    assign unit1_slot       = unit1_field[13:1];
    assign unit1_store_data = d3_is_wide ? read_data_1 : read_data_0;

    assign areg_unit0 = execute & is_areg & ~d3_instruction[23];
    assign areg_unit1 = execute & is_areg & d3_instruction[23];
    assign areg_kind  = d3_instruction[22:21];
    assign areg_index = d3_instruction[20:18];
    assign areg_value = d3_instruction[17] ? read_data_0[15:0] : d3_instruction[15:0];

    assign special_valid = execute & (is_movs | is_event);
    assign special_kind  = is_event ? SPECIAL_EVENT : (is_movs_write ? SPECIAL_WRITE : SPECIAL_READ);
    assign special_index = d3_instruction[22:16];
    assign special_event = d3_instruction[5:0];

    // ------------------------------------------------------------------
    // Control flow
    // ------------------------------------------------------------------

    // LOOP, LOOPR and LPOP refetch from the next address, so the fetch copy
    // of the loop stack sees the new level before the body is fetched.
    wire taken_branch = execute & (is_br | is_jr | is_brl);
    wire refetch      = execute & (is_loop | is_loopr | is_lpop | is_halt);

    assign d3_loop_end         = d3_loop_tag;
    assign d3_branch_taken     = taken_branch;
    assign d3_redirect         = taken_branch | refetch;
    assign d3_redirect_target  = is_jr ? read_data_0[9:0] : ((is_br | is_brl) ? d3_instruction[9:0] : next_pc);
    assign d3_halt             = execute & is_halt;
    assign d3_loop_push        = execute & (is_loop | is_loopr);
    assign d3_loop_start       = next_pc;
    assign d3_loop_end_address = d3_instruction[9:0];
    assign d3_loop_count       = is_loopr ? read_data_0[9:0] : d3_instruction[19:10];
    assign d3_loop_pop         = execute & is_lpop;

endmodule
