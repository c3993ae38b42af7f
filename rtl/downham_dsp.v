// ------------------------------------------------------------------
// downham_dsp.v     dual-MAC VLIW DSP core, top level
// ------------------------------------------------------------------

module downham_dsp #(
    parameter ACS_BUTTERFLIES = 2
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,

    // host packets
    input  wire        host_in_valid,
    output wire        host_in_ready,
    input  wire [31:0] host_in_data,
    input  wire        host_in_last,
    output wire        host_out_valid,
    input  wire        host_out_ready,
    output wire [31:0] host_out_data,
    output wire        host_out_last,

    // system SRAM
    output wire        sram_req_valid,
    input  wire        sram_req_ready,
    output wire        sram_req_write,
    output wire [17:0] sram_req_addr,
    output wire [31:0] sram_req_wdata,
    input  wire        sram_rsp_valid,
    input  wire [31:0] sram_rsp_data,

    // samples and events
    input  wire        dfe_valid,
    input  wire [31:0] dfe_data,
    output wire [3:0]  evt_out,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ==================================================================
    // Resets
    // ==================================================================

    wire core_reset_n;
    wire host_reset_n;
    wire power_on_reset_n;

    reset_synchronizer core_reset_synchronizer (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer host_reset_synchronizer (
        .clock       (host_clk),
        .reset_n_in  (host_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (host_reset_n)
    );

    // Low only while both pins are low, as at power-on. It clears the DMA's
    // count of outstanding reads, which a core reset alone must keep.
    reset_synchronizer power_on_reset_synchronizer (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n | host_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (power_on_reset_n)
    );

    // Chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // ==================================================================
    // Signals
    // ==================================================================

    // fetch and decode
    wire        hold;
    wire        decode_busy;
    wire        front_end_busy;
    wire        running;
    wire [9:0]  program_counter;
    wire [31:0] cycle_count;
    wire        loop_overflow;
    wire        loop_overflow_clear;
    wire        loop_leaves_e2;
    wire        fetch_enable_bank0;
    wire        fetch_enable_bank1;
    wire [8:0]  fetch_address;
    wire [31:0] program_word_bank0;
    wire [31:0] program_word_bank1;
    wire        d1_valid;
    wire [31:0] d1_instruction;
    wire [9:0]  d1_pc;
    wire        d1_loop_end;
    wire        restart;
    wire        d3_issue;
    wire        d3_loop_end;
    wire        d3_branch_taken;
    wire        d3_redirect;
    wire [9:0]  d3_redirect_target;
    wire        d3_halt;
    wire        d3_loop_push;
    wire [9:0]  d3_loop_start;
    wire [9:0]  d3_loop_end_address;
    wire [9:0]  d3_loop_count;
    wire        d3_loop_pop;
    wire        wide_enable;
    wire        wide_capture;
    wire [7:0]  wide_address;
    wire [63:0] wide_word_low;
    wire [63:0] wide_word_high;

    // dispatch
    wire        alu0_valid;
    wire [5:0]  alu0_function;
    wire [3:0]  alu0_destination;
    wire [3:0]  alu0_source_a;
    wire [3:0]  alu0_source_b;
    wire        alu0_immediate_a;
    wire        alu0_immediate_b;
    wire [31:0] alu0_immediate;
    wire        alu1_valid;
    wire [5:0]  alu1_function;
    wire [3:0]  alu1_destination;
    wire [3:0]  alu1_source_a;
    wire [3:0]  alu1_source_b;
    wire        mac0_valid;
    wire [16:0] mac0_slot;
    wire        mac1_valid;
    wire [16:0] mac1_slot;
    wire        unit0_valid;
    wire [13:1] unit0_slot;
    wire [31:0] unit0_store_data;
    wire        unit1_valid;
    wire [13:1] unit1_slot;
    wire [31:0] unit1_store_data;
    wire        areg_unit0;
    wire        areg_unit1;
    wire [1:0]  areg_kind;
    wire [2:0]  areg_index;
    wire [15:0] areg_value;
    wire        areg_from_register;
    wire [3:0]  areg_source;
    wire        special_valid;
    wire [1:0]  special_kind;
    wire [6:0]  special_index;
    wire [5:0]  special_event;

    // register file
    wire [47:0]  read_address;
    wire [383:0] read_data;
    wire [511:0] register_entries;

    // execute
    wire        bank_stall;
    wire        advance;
    wire        load0_valid;
    wire [3:0]  load0_register;
    wire [31:0] load0_data;
    wire        load1_valid;
    wire [3:0]  load1_register;
    wire [31:0] load1_data;

    wire        e2_alu0_valid;
    wire [5:0]  e2_alu0_function;
    wire [31:0] e2_alu0_operand_a;
    wire [31:0] e2_alu0_operand_b;
    wire [3:0]  e2_alu0_destination;
    wire        e2_alu1_valid;
    wire [5:0]  e2_alu1_function;
    wire [31:0] e2_alu1_operand_a;
    wire [31:0] e2_alu1_operand_b;
    wire [3:0]  e2_alu1_destination;
    wire        e2_mac0_valid;
    wire [2:0]  e2_mac0_operation;
    wire [15:0] e2_mac0_operand_a;
    wire [15:0] e2_mac0_operand_b;
    wire [3:0]  e2_mac0_destination;
    wire        e2_mac1_valid;
    wire [2:0]  e2_mac1_operation;
    wire [15:0] e2_mac1_operand_a;
    wire [15:0] e2_mac1_operand_b;
    wire [3:0]  e2_mac1_destination;
    wire        e2_special_valid;
    wire [1:0]  e2_special_kind;
    wire [6:0]  e2_special_index;
    wire [5:0]  e2_special_event;

    wire [31:0] alu0_result;
    wire [3:0]  alu0_result_destination;
    wire        alu0_result_valid;
    wire        alu0_result_pending;
    wire [2:0]  alu0_flag_index;
    wire        alu0_flag_value;
    wire        alu0_flag_valid;
    wire [31:0] alu0_acs_data;
    wire        alu0_acs_valid;
    wire [31:0] alu1_result;
    wire [3:0]  alu1_result_destination;
    wire        alu1_result_valid;
    wire        alu1_result_pending;
    wire [2:0]  alu1_flag_index;
    wire        alu1_flag_value;
    wire        alu1_flag_valid;
    wire [31:0] alu1_acs_data;
    wire        alu1_acs_valid;

    wire [31:0] mac0_result;
    wire [3:0]  mac0_result_destination;
    wire        mac0_result_valid;
    wire        mac0_result_pending;
    wire        mac0_pending_valid;
    wire [3:0]  mac0_pending_destination;
    wire [31:0] mac1_result;
    wire [3:0]  mac1_result_destination;
    wire        mac1_result_valid;
    wire        mac1_result_pending;
    wire        mac1_pending_valid;
    wire [3:0]  mac1_pending_destination;
    wire [31:0] mac0_accumulator;
    wire [31:0] mac1_accumulator;
    wire [63:0] mac0_accumulator_select;
    wire [63:0] mac1_accumulator_select;

    // The respin builds the sticky saturation flag from spares on these
    // nets, so they are kept although A0 reads neither.
    (* keep *)
    wire        mac0_saturated;
    (* keep *)
    wire        mac1_saturated;

    wire [3:0]  events;

    // Reserved STATUS bit 9 reads 0 from a kept tie cell. The respin moves
    // this net to the spare flop that holds the saturation flag.
    wire        saturation_flag;

    // Clear of the reserved flag, decoded now for the respin's flop
    (* keep *)
    wire        saturation_clear;

    tie_low saturation_flag_tie (
        .low (saturation_flag)
    );

    // address units
    wire        unit0_access_valid;
    wire        unit0_access_memory;
    wire [9:0]  unit0_access_address;
    wire        unit0_access_write;
    wire        unit0_access_write_low;
    wire        unit0_access_write_high;
    wire [31:0] unit0_access_write_data;
    wire [3:0]  unit0_access_register;
    wire        unit1_access_valid;
    wire        unit1_access_memory;
    wire [9:0]  unit1_access_address;
    wire        unit1_access_write;
    wire        unit1_access_write_low;
    wire        unit1_access_write_high;
    wire [31:0] unit1_access_write_data;
    wire [3:0]  unit1_access_register;

    // data memory banks
    wire        x_bank0_enable;
    wire        x_bank0_write;
    wire [8:0]  x_bank0_address;
    wire [31:0] x_bank0_write_data;
    wire [31:0] x_bank0_write_mask;
    wire [31:0] x_bank0_read_data;
    wire        x_bank1_enable;
    wire        x_bank1_write;
    wire [8:0]  x_bank1_address;
    wire [31:0] x_bank1_write_data;
    wire [31:0] x_bank1_write_mask;
    wire [31:0] x_bank1_read_data;
    wire        y_bank0_enable;
    wire        y_bank0_write;
    wire [8:0]  y_bank0_address;
    wire [31:0] y_bank0_write_data;
    wire [31:0] y_bank0_write_mask;
    wire [31:0] y_bank0_read_data;
    wire        y_bank1_enable;
    wire        y_bank1_write;
    wire [8:0]  y_bank1_address;
    wire [31:0] y_bank1_write_data;
    wire [31:0] y_bank1_write_mask;
    wire [31:0] y_bank1_read_data;

    // bank stall, one copy for each group of loads
    wire        bank_stall_register_file;
    wire        bank_stall_operand_stage;
    wire        bank_stall_alu_lane0;
    wire        bank_stall_alu_lane1;
    wire        bank_stall_mac_lane0;
    wire        bank_stall_mac_lane1;
    wire        bank_stall_unit0;
    wire        bank_stall_unit1;
    wire        bank_stall_wide_decode;
    wire        load0_valid_register_file;
    wire        load1_valid_register_file;

    // DMA
    wire        dma_request_valid;
    wire        dma_request_ready;
    wire        dma_request_memory;
    wire [9:0]  dma_request_address;
    wire        dma_request_write;
    wire [31:0] dma_request_write_data;
    wire        dma_read_valid;
    wire [31:0] dma_read_data;
    wire [17:0] dma_system_address;
    wire [10:0] dma_local_address;
    wire [31:0] dma_control;
    wire        dma_busy;
    wire        stray_response;
    wire [7:0]  stray_responses;
    wire        stray_clear;
    wire        dma_system_write;
    wire        dma_local_write;
    wire        dma_control_write;
    wire [31:0] dma_write_data;

    // host access
    wire        memory_request_valid;
    wire        memory_request_ready;
    wire [1:0]  memory_request_space;
    wire [9:0]  memory_request_address;
    wire        memory_request_write;
    wire [63:0] memory_request_data;
    wire        memory_response_valid;
    wire [31:0] memory_response_data;
    wire        host_data_request_valid;
    wire        host_data_request_ready;
    wire        host_data_request_memory;
    wire [9:0]  host_data_request_address;
    wire        host_data_request_write;
    wire [31:0] host_data_request_write_data;
    wire        host_data_read_valid;
    wire [31:0] host_data_read_data;

    // ACS and traceback
    wire        acs_overrun;
    wire        acs_overrun_clear;
    wire        acs_busy;
    wire [31:0] acs_steps;
    wire [31:0] acs_cycles;
    wire        acs_control_write;
    wire        acs_table_write;
    wire        survivor_write_enable;
    wire [7:0]  survivor_write_address;
    wire [15:0] survivor_write_data;
    wire        survivor_read_enable;
    wire [7:0]  survivor_read_address;
    wire [15:0] survivor_read_data;
    wire        traceback_write;
    wire [2:0]  traceback_select;
    wire [31:0] traceback_word;
    wire        traceback_busy;

    // samples and events
    wire        sample_pop;
    wire [31:0] sample_data;
    wire [4:0]  sample_count;
    wire        sample_overflow;
    wire        sample_overflow_clear;
    wire        sample_underflow;
    wire        sample_underflow_clear;
    wire        event_operation;
    wire [1:0]  event_mode;
    wire [3:0]  event_mask;
    wire        events_core_write;
    wire        events_host_write;

    // special registers
    wire        core_special_valid;
    wire [31:0] core_read_data;
    wire        host_register_write;
    wire [3:0]  host_register_address;
    wire [31:0] host_register_write_data;
    wire [31:0] host_register_read_data;
    wire        packet_error;
    wire        packet_error_clear;
    wire        refused;
    wire        refused_clear;
    wire        host_start;
    wire [9:0]  host_start_address;
    wire        host_halt;

    // ==================================================================
    // Program memory and wide table
    // ==================================================================

    wire        program_bank0_enable;
    wire        program_bank1_enable;
    wire        program_write;
    wire [8:0]  program_address;
    wire [31:0] program_write_data;
    wire        wide_low_enable;
    wire        wide_high_enable;
    wire        wide_table_capture;
    wire        wide_write;
    wire [7:0]  wide_table_address;
    wire [63:0] wide_write_data;

    sram_512x32 program_memory_bank0 (
        .clock      (core_clk),
        .enable     (program_bank0_enable),
        .write      (program_write),
        .address    (program_address),
        .write_data (program_write_data),
        .write_mask ({32{1'b1}}),
        .read_data  (program_word_bank0)
    );

    sram_512x32 program_memory_bank1 (
        .clock      (core_clk),
        .enable     (program_bank1_enable),
        .write      (program_write),
        .address    (program_address),
        .write_data (program_write_data),
        .write_mask ({32{1'b1}}),
        .read_data  (program_word_bank1)
    );

    sram_256x64 wide_table_low (
        .clock       (core_clk),
        .scan_enable (scan_en),
        .enable      (wide_low_enable),
        .capture     (wide_table_capture),
        .write       (wide_write),
        .address     (wide_table_address),
        .write_data  (wide_write_data),
        .read_data   (wide_word_low)
    );

    sram_256x64 wide_table_high (
        .clock       (core_clk),
        .scan_enable (scan_en),
        .enable      (wide_high_enable),
        .capture     (wide_table_capture),
        .write       (wide_write),
        .address     (wide_table_address),
        .write_data  (wide_write_data),
        .read_data   (wide_word_high)
    );

    instruction_memory_port instruction_memory_port (
        .clock                   (core_clk),
        .reset_n                 (core_reset_n),
        .fetch_enable_bank0      (fetch_enable_bank0),
        .fetch_enable_bank1      (fetch_enable_bank1),
        .fetch_address           (fetch_address),
        .wide_enable             (wide_enable),
        .wide_capture            (wide_capture),
        .wide_address            (wide_address),
        .request_valid           (memory_request_valid),
        .request_ready           (memory_request_ready),
        .request_space           (memory_request_space),
        .request_address         (memory_request_address),
        .request_write           (memory_request_write),
        .request_data            (memory_request_data),
        .response_valid          (memory_response_valid),
        .response_data           (memory_response_data),
        .data_request_valid      (host_data_request_valid),
        .data_request_ready      (host_data_request_ready),
        .data_request_memory     (host_data_request_memory),
        .data_request_address    (host_data_request_address),
        .data_request_write      (host_data_request_write),
        .data_request_write_data (host_data_request_write_data),
        .data_read_valid         (host_data_read_valid),
        .data_read_data          (host_data_read_data),
        .program_bank0_enable    (program_bank0_enable),
        .program_bank1_enable    (program_bank1_enable),
        .program_write           (program_write),
        .program_address         (program_address),
        .program_write_data      (program_write_data),
        .program_word_bank0      (program_word_bank0),
        .program_word_bank1      (program_word_bank1),
        .wide_low_enable         (wide_low_enable),
        .wide_high_enable        (wide_high_enable),
        .wide_table_capture      (wide_table_capture),
        .wide_write              (wide_write),
        .wide_table_address      (wide_table_address),
        .wide_write_data         (wide_write_data),
        .wide_word_low           (wide_word_low),
        .wide_word_high          (wide_word_high)
    );

    // ==================================================================
    // Fetch and decode
    // ==================================================================

    program_control program_control (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .scan_enable         (scan_en),
        .host_start          (host_start),
        .host_start_address  (host_start_address),
        .host_halt           (host_halt),
        .running             (running),
        .front_end_busy      (front_end_busy),
        .program_counter     (program_counter),
        .cycle_count         (cycle_count),
        .loop_overflow       (loop_overflow),
        .loop_overflow_clear (loop_overflow_clear),
        .loop_leaves_e2      (loop_leaves_e2),
        .fetch_enable_bank0  (fetch_enable_bank0),
        .fetch_enable_bank1  (fetch_enable_bank1),
        .fetch_address       (fetch_address),
        .program_word_bank0  (program_word_bank0),
        .program_word_bank1  (program_word_bank1),
        .hold                (hold),
        .decode_busy         (decode_busy),
        .d1_valid            (d1_valid),
        .d1_instruction      (d1_instruction),
        .d1_pc               (d1_pc),
        .d1_loop_end         (d1_loop_end),
        .restart             (restart),
        .d3_issue            (d3_issue),
        .d3_loop_end         (d3_loop_end),
        .d3_branch_taken     (d3_branch_taken),
        .d3_redirect         (d3_redirect),
        .d3_redirect_target  (d3_redirect_target),
        .d3_halt             (d3_halt),
        .d3_loop_push        (d3_loop_push),
        .d3_loop_start       (d3_loop_start),
        .d3_loop_end_address (d3_loop_end_address),
        .d3_loop_count       (d3_loop_count),
        .d3_loop_pop         (d3_loop_pop)
    );

    wide_decode wide_decode (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .scan_enable         (scan_en),
        .d1_valid            (d1_valid),
        .d1_instruction      (d1_instruction),
        .d1_pc               (d1_pc),
        .d1_loop_end         (d1_loop_end),
        .wide_enable         (wide_enable),
        .wide_capture        (wide_capture),
        .wide_address        (wide_address),
        .wide_word_low       (wide_word_low[63:30]),
        .wide_word_high      (wide_word_high),
        .bank_stall          (bank_stall_wide_decode),
        .restart             (restart),
        .hold                (hold),
        .decode_busy         (decode_busy),
        .d3_issue            (d3_issue),
        .d3_loop_end         (d3_loop_end),
        .d3_branch_taken     (d3_branch_taken),
        .d3_redirect         (d3_redirect),
        .d3_redirect_target  (d3_redirect_target),
        .d3_halt             (d3_halt),
        .d3_loop_push        (d3_loop_push),
        .d3_loop_start       (d3_loop_start),
        .d3_loop_end_address (d3_loop_end_address),
        .d3_loop_count       (d3_loop_count),
        .d3_loop_pop         (d3_loop_pop),
        .read_address_0      (read_address[43:40]),
        .read_address_1      (read_address[47:44]),
        .read_data_0         (read_data[351:320]),
        .read_data_1         (read_data[383:352]),
        .flag_write_0        (alu0_flag_valid),
        .flag_index_0        (alu0_flag_index),
        .flag_value_0        (alu0_flag_value),
        .flag_write_1        (alu1_flag_valid),
        .flag_index_1        (alu1_flag_index),
        .flag_value_1        (alu1_flag_value),
        .alu0_valid          (alu0_valid),
        .alu0_function       (alu0_function),
        .alu0_destination    (alu0_destination),
        .alu0_source_a       (alu0_source_a),
        .alu0_source_b       (alu0_source_b),
        .alu0_immediate_a    (alu0_immediate_a),
        .alu0_immediate_b    (alu0_immediate_b),
        .alu0_immediate      (alu0_immediate),
        .alu1_valid          (alu1_valid),
        .alu1_function       (alu1_function),
        .alu1_destination    (alu1_destination),
        .alu1_source_a       (alu1_source_a),
        .alu1_source_b       (alu1_source_b),
        .mac0_valid          (mac0_valid),
        .mac0_slot           (mac0_slot),
        .mac1_valid          (mac1_valid),
        .mac1_slot           (mac1_slot),
        .unit0_valid         (unit0_valid),
        .unit0_slot          (unit0_slot),
        .unit0_store_data    (unit0_store_data),
        .unit1_valid         (unit1_valid),
        .unit1_slot          (unit1_slot),
        .unit1_store_data    (unit1_store_data),
        .areg_unit0          (areg_unit0),
        .areg_unit1          (areg_unit1),
        .areg_kind           (areg_kind),
        .areg_index          (areg_index),
        .areg_value          (areg_value),
        .areg_from_register  (areg_from_register),
        .areg_source         (areg_source),
        .special_valid       (special_valid),
        .special_kind        (special_kind),
        .special_index       (special_index),
        .special_event       (special_event)
    );

    // ==================================================================
    // Register file and lanes
    // ==================================================================

    // Read ports 10 and 11 are the D3 reads. Ports 12 to 27 have fixed
    // addresses, so they carry the entries to the one-hot read multiplexers
    // of the operand stage. Ports 0 to 9 are unread, because the B operands
    // and the E4 accumulators use one-hot selects, which keep a decoder off
    // the operand and accumulate paths.
    assign read_address[31:0]  = 32'd0;
    assign read_address[35:32] = mac0_result_destination;
    assign read_address[39:36] = mac1_result_destination;

    // MOVS passes through ALU lane 0. A read takes the special register's
    // value in E2, and a write keeps the register file as it is.
    wire special_read  = e2_special_valid & (e2_special_kind == 2'd0);
    wire special_write = e2_special_valid & (e2_special_kind == 2'd1);

    assign advance            = ~bank_stall;
    assign core_special_valid = e2_special_valid & advance;

    // A LOOP or LOOPR leaves E2 (special access of kind 3).
    assign loop_leaves_e2 = core_special_valid & (e2_special_kind == 2'd3);

    wire advance_register_file = ~bank_stall_register_file;
    wire advance_operand_stage = ~bank_stall_operand_stage;
    wire advance_alu_lane0     = ~bank_stall_alu_lane0;
    wire advance_alu_lane1     = ~bank_stall_alu_lane1;
    wire advance_mac_lane0     = ~bank_stall_mac_lane0;
    wire advance_mac_lane1     = ~bank_stall_mac_lane1;

    // A special-register write is a MOV of Rs through ALU lane 0, so its
    // value is already in the lane's operand register. Taking it from
    // there keeps the ALU out of every special-register write path.
    wire [31:0] special_write_data = e2_alu0_operand_a;

    register_file #(
        .NUMBER_OF_READ_PORTS (28)
    ) register_file (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .read_address  ({64'hFEDC_BA98_7654_3210, read_address}),
        .read_data     ({register_entries, read_data}),
        .accumulator0_select (mac0_accumulator_select),
        .accumulator0_data   (mac0_accumulator),
        .accumulator1_select (mac1_accumulator_select),
        .accumulator1_data   (mac1_accumulator),
        .load0_enable  (load0_valid_register_file & advance_register_file),
        .load0_address (load0_register),
        .load0_data    (load0_data),
        .load1_enable  (load1_valid_register_file & advance_register_file),
        .load1_address (load1_register),
        .load1_data    (load1_data),
        .alu0_enable   (alu0_result_valid),
        .alu0_address  (alu0_result_destination),
        .alu0_data     (alu0_result),
        .alu1_enable   (alu1_result_valid),
        .alu1_address  (alu1_result_destination),
        .alu1_data     (alu1_result),
        .mac0_enable   (mac0_result_valid),
        .mac0_address  (mac0_result_destination),
        .mac0_data     (mac0_result),
        .mac1_enable   (mac1_result_valid),
        .mac1_address  (mac1_result_destination),
        .mac1_data     (mac1_result)
    );

    operand_stage operand_stage (
        .clock                   (core_clk),
        .reset_n                 (core_reset_n),
        .scan_enable             (scan_en),
        .advance                 (advance_operand_stage),
        .alu0_valid              (alu0_valid),
        .alu0_function           (alu0_function),
        .alu0_destination        (alu0_destination),
        .alu0_source_a           (alu0_source_a),
        .alu0_source_b           (alu0_source_b),
        .alu0_immediate_a        (alu0_immediate_a),
        .alu0_immediate_b        (alu0_immediate_b),
        .alu0_immediate          (alu0_immediate),
        .alu1_valid              (alu1_valid),
        .alu1_function           (alu1_function),
        .alu1_destination        (alu1_destination),
        .alu1_source_a           (alu1_source_a),
        .alu1_source_b           (alu1_source_b),
        .mac0_valid              (mac0_valid),
        .mac0_slot               (mac0_slot),
        .mac1_valid              (mac1_valid),
        .mac1_slot               (mac1_slot),
        .special_valid           (special_valid),
        .special_kind            (special_kind),
        .special_index           (special_index),
        .special_event           (special_event),
        .register_entries        (register_entries),
        .load0_valid             (load0_valid),
        .load0_register          (load0_register),
        .load0_data              (load0_data),
        .load1_valid             (load1_valid),
        .load1_register          (load1_register),
        .load1_data              (load1_data),
        .alu0_result_pending     (alu0_result_pending),
        .alu0_result_destination (alu0_result_destination),
        .alu0_result             (alu0_result),
        .alu1_result_pending     (alu1_result_pending),
        .alu1_result_destination (alu1_result_destination),
        .alu1_result             (alu1_result),
        .mac0_result_pending     (mac0_result_pending),
        .mac0_result_destination (mac0_result_destination),
        .mac0_result             (mac0_result),
        .mac1_result_pending     (mac1_result_pending),
        .mac1_result_destination (mac1_result_destination),
        .mac1_result             (mac1_result),
        .mac0_pending_valid      (mac0_pending_valid),
        .mac0_pending_destination (mac0_pending_destination),
        .mac1_pending_valid      (mac1_pending_valid),
        .mac1_pending_destination (mac1_pending_destination),
        .e2_alu0_valid           (e2_alu0_valid),
        .e2_alu0_function        (e2_alu0_function),
        .e2_alu0_operand_a       (e2_alu0_operand_a),
        .e2_alu0_operand_b       (e2_alu0_operand_b),
        .e2_alu0_destination     (e2_alu0_destination),
        .e2_alu1_valid           (e2_alu1_valid),
        .e2_alu1_function        (e2_alu1_function),
        .e2_alu1_operand_a       (e2_alu1_operand_a),
        .e2_alu1_operand_b       (e2_alu1_operand_b),
        .e2_alu1_destination     (e2_alu1_destination),
        .e2_mac0_valid           (e2_mac0_valid),
        .e2_mac0_operation       (e2_mac0_operation),
        .e2_mac0_operand_a       (e2_mac0_operand_a),
        .e2_mac0_operand_b       (e2_mac0_operand_b),
        .e2_mac0_destination     (e2_mac0_destination),
        .e2_mac1_valid           (e2_mac1_valid),
        .e2_mac1_operation       (e2_mac1_operation),
        .e2_mac1_operand_a       (e2_mac1_operand_a),
        .e2_mac1_operand_b       (e2_mac1_operand_b),
        .e2_mac1_destination     (e2_mac1_destination),
        .e2_special_valid        (e2_special_valid),
        .e2_special_kind         (e2_special_kind),
        .e2_special_index        (e2_special_index),
        .e2_special_event        (e2_special_event)
    );

    alu_lane alu_lane_0 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .scan_enable        (scan_en),
        .advance            (advance_alu_lane0),
        .valid              (e2_alu0_valid),
        .operation          (e2_alu0_function),
        .operand_a          (e2_alu0_operand_a),
        .operand_b          (e2_alu0_operand_b),
        .destination        (e2_alu0_destination),
        .special_read       (special_read),
        .special_write      (special_write),
        .special_data       (core_read_data),
        .result             (alu0_result),
        .result_destination (alu0_result_destination),
        .result_valid       (alu0_result_valid),
        .result_pending     (alu0_result_pending),
        .flag_index         (alu0_flag_index),
        .flag_value         (alu0_flag_value),
        .flag_valid         (alu0_flag_valid),
        .acs_input_data     (alu0_acs_data),
        .acs_input_valid    (alu0_acs_valid)
    );

    alu_lane alu_lane_1 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .scan_enable        (scan_en),
        .advance            (advance_alu_lane1),
        .valid              (e2_alu1_valid),
        .operation          (e2_alu1_function),
        .operand_a          (e2_alu1_operand_a),
        .operand_b          (e2_alu1_operand_b),
        .destination        (e2_alu1_destination),
        .special_read       (1'b0),
        .special_write      (1'b0),
        .special_data       (32'd0),
        .result             (alu1_result),
        .result_destination (alu1_result_destination),
        .result_valid       (alu1_result_valid),
        .result_pending     (alu1_result_pending),
        .flag_index         (alu1_flag_index),
        .flag_value         (alu1_flag_value),
        .flag_valid         (alu1_flag_valid),
        .acs_input_data     (alu1_acs_data),
        .acs_input_valid    (alu1_acs_valid)
    );

    mac_lane #(
        .LANE (0)
    ) mac_lane_0 (
        .clock                        (core_clk),
        .reset_n                      (core_reset_n),
        .scan_enable                  (scan_en),
        .advance                      (advance_mac_lane0),
        .valid                        (e2_mac0_valid),
        .operation                    (e2_mac0_operation),
        .operand_a                    (e2_mac0_operand_a),
        .operand_b                    (e2_mac0_operand_b),
        .destination                  (e2_mac0_destination),
        .accumulator_select           (mac0_accumulator_select),
        .accumulator                  (mac0_accumulator),
        .pending_valid                (mac0_pending_valid),
        .pending_destination          (mac0_pending_destination),
        .neighbor_pending_valid       (mac1_pending_valid),
        .neighbor_pending_destination (mac1_pending_destination),
        .neighbor_result              (mac1_result),
        .saturated                    (mac0_saturated),
        .result                       (mac0_result),
        .result_destination           (mac0_result_destination),
        .result_valid                 (mac0_result_valid),
        .result_pending               (mac0_result_pending)
    );

    mac_lane #(
        .LANE (1)
    ) mac_lane_1 (
        .clock                        (core_clk),
        .reset_n                      (core_reset_n),
        .scan_enable                  (scan_en),
        .advance                      (advance_mac_lane1),
        .valid                        (e2_mac1_valid),
        .operation                    (e2_mac1_operation),
        .operand_a                    (e2_mac1_operand_a),
        .operand_b                    (e2_mac1_operand_b),
        .destination                  (e2_mac1_destination),
        .accumulator_select           (mac1_accumulator_select),
        .accumulator                  (mac1_accumulator),
        .pending_valid                (mac1_pending_valid),
        .pending_destination          (mac1_pending_destination),
        .neighbor_pending_valid       (mac0_pending_valid),
        .neighbor_pending_destination (mac0_pending_destination),
        .neighbor_result              (mac0_result),
        .saturated                    (mac1_saturated),
        .result                       (mac1_result),
        .result_destination           (mac1_result_destination),
        .result_valid                 (mac1_result_valid),
        .result_pending               (mac1_result_pending)
    );

    // ==================================================================
    // Address units and data memory
    // ==================================================================

    address_unit address_unit_0 (
        .clock                   (core_clk),
        .reset_n                 (core_reset_n),
        .hold                    (bank_stall_unit0),
        .issue_valid             (unit0_valid),
        .issue_op                (unit0_slot[13:12]),
        .issue_memory            (unit0_slot[11]),
        .issue_pointer           (unit0_slot[10:8]),
        .issue_modify            (unit0_slot[7:6]),
        .issue_register          (unit0_slot[5:2]),
        .issue_half              (unit0_slot[1]),
        .issue_store_data        (unit0_store_data),
        .alu0_result_pending     (alu0_result_pending),
        .alu0_result_destination (alu0_result_destination),
        .alu0_result             (alu0_result),
        .alu1_result_pending     (alu1_result_pending),
        .alu1_result_destination (alu1_result_destination),
        .alu1_result             (alu1_result),
        .mac0_result_pending     (mac0_result_pending),
        .mac0_result_destination (mac0_result_destination),
        .mac0_result             (mac0_result),
        .mac1_result_pending     (mac1_result_pending),
        .mac1_result_destination (mac1_result_destination),
        .mac1_result             (mac1_result),
        .areg_valid              (areg_unit0),
        .areg_kind               (areg_kind),
        .areg_index              (areg_index),
        .areg_value              (areg_value),
        .areg_from_register      (areg_from_register),
        .areg_source             (areg_source),
        .access_valid            (unit0_access_valid),
        .access_memory           (unit0_access_memory),
        .access_address          (unit0_access_address),
        .access_write            (unit0_access_write),
        .access_write_low        (unit0_access_write_low),
        .access_write_high       (unit0_access_write_high),
        .access_write_data       (unit0_access_write_data),
        .access_register         (unit0_access_register)
    );

    address_unit address_unit_1 (
        .clock                   (core_clk),
        .reset_n                 (core_reset_n),
        .hold                    (bank_stall_unit1),
        .issue_valid             (unit1_valid),
        .issue_op                (unit1_slot[13:12]),
        .issue_memory            (unit1_slot[11]),
        .issue_pointer           (unit1_slot[10:8]),
        .issue_modify            (unit1_slot[7:6]),
        .issue_register          (unit1_slot[5:2]),
        .issue_half              (unit1_slot[1]),
        .issue_store_data        (unit1_store_data),
        .alu0_result_pending     (alu0_result_pending),
        .alu0_result_destination (alu0_result_destination),
        .alu0_result             (alu0_result),
        .alu1_result_pending     (alu1_result_pending),
        .alu1_result_destination (alu1_result_destination),
        .alu1_result             (alu1_result),
        .mac0_result_pending     (mac0_result_pending),
        .mac0_result_destination (mac0_result_destination),
        .mac0_result             (mac0_result),
        .mac1_result_pending     (mac1_result_pending),
        .mac1_result_destination (mac1_result_destination),
        .mac1_result             (mac1_result),
        .areg_valid              (areg_unit1),
        .areg_kind               (areg_kind),
        .areg_index              (areg_index),
        .areg_value              (areg_value),
        .areg_from_register      (areg_from_register),
        .areg_source             (areg_source),
        .access_valid            (unit1_access_valid),
        .access_memory           (unit1_access_memory),
        .access_address          (unit1_access_address),
        .access_write            (unit1_access_write),
        .access_write_low        (unit1_access_write_low),
        .access_write_high       (unit1_access_write_high),
        .access_write_data       (unit1_access_write_data),
        .access_register         (unit1_access_register)
    );

    data_memory data_memory (
        .clock                   (core_clk),
        .reset_n                 (core_reset_n),
        .unit0_valid             (unit0_access_valid),
        .unit0_memory            (unit0_access_memory),
        .unit0_address           (unit0_access_address),
        .unit0_write             (unit0_access_write),
        .unit0_write_low         (unit0_access_write_low),
        .unit0_write_high        (unit0_access_write_high),
        .unit0_write_data        (unit0_access_write_data),
        .unit0_register          (unit0_access_register),
        .unit1_valid             (unit1_access_valid),
        .unit1_memory            (unit1_access_memory),
        .unit1_address           (unit1_access_address),
        .unit1_write             (unit1_access_write),
        .unit1_write_low         (unit1_access_write_low),
        .unit1_write_high        (unit1_access_write_high),
        .unit1_write_data        (unit1_access_write_data),
        .unit1_register          (unit1_access_register),
        .bank_stall              (bank_stall),
        .bank_stall_register_file  (bank_stall_register_file),
        .bank_stall_operand_stage  (bank_stall_operand_stage),
        .bank_stall_alu_lane0      (bank_stall_alu_lane0),
        .bank_stall_alu_lane1      (bank_stall_alu_lane1),
        .bank_stall_mac_lane0      (bank_stall_mac_lane0),
        .bank_stall_mac_lane1      (bank_stall_mac_lane1),
        .bank_stall_unit0          (bank_stall_unit0),
        .bank_stall_unit1          (bank_stall_unit1),
        .bank_stall_wide_decode    (bank_stall_wide_decode),
        .load0_valid             (load0_valid),
        .load0_register          (load0_register),
        .load0_data              (load0_data),
        .load1_valid             (load1_valid),
        .load1_register          (load1_register),
        .load1_data              (load1_data),
        .load0_valid_register_file (load0_valid_register_file),
        .load1_valid_register_file (load1_valid_register_file),
        .dma_request_valid       (dma_request_valid),
        .dma_request_ready       (dma_request_ready),
        .dma_request_memory      (dma_request_memory),
        .dma_request_address     (dma_request_address),
        .dma_request_write       (dma_request_write),
        .dma_request_write_data  (dma_request_write_data),
        .dma_read_valid          (dma_read_valid),
        .dma_read_data           (dma_read_data),
        .host_request_valid      (host_data_request_valid),
        .host_request_ready      (host_data_request_ready),
        .host_request_memory     (host_data_request_memory),
        .host_request_address    (host_data_request_address),
        .host_request_write      (host_data_request_write),
        .host_request_write_data (host_data_request_write_data),
        .host_read_valid         (host_data_read_valid),
        .host_read_data          (host_data_read_data),
        .x_bank0_enable          (x_bank0_enable),
        .x_bank0_write           (x_bank0_write),
        .x_bank0_address         (x_bank0_address),
        .x_bank0_write_data      (x_bank0_write_data),
        .x_bank0_write_mask      (x_bank0_write_mask),
        .x_bank0_read_data       (x_bank0_read_data),
        .x_bank1_enable          (x_bank1_enable),
        .x_bank1_write           (x_bank1_write),
        .x_bank1_address         (x_bank1_address),
        .x_bank1_write_data      (x_bank1_write_data),
        .x_bank1_write_mask      (x_bank1_write_mask),
        .x_bank1_read_data       (x_bank1_read_data),
        .y_bank0_enable          (y_bank0_enable),
        .y_bank0_write           (y_bank0_write),
        .y_bank0_address         (y_bank0_address),
        .y_bank0_write_data      (y_bank0_write_data),
        .y_bank0_write_mask      (y_bank0_write_mask),
        .y_bank0_read_data       (y_bank0_read_data),
        .y_bank1_enable          (y_bank1_enable),
        .y_bank1_write           (y_bank1_write),
        .y_bank1_address         (y_bank1_address),
        .y_bank1_write_data      (y_bank1_write_data),
        .y_bank1_write_mask      (y_bank1_write_mask),
        .y_bank1_read_data       (y_bank1_read_data)
    );

    sram_512x32 x_memory_bank0 (
        .clock      (core_clk),
        .enable     (x_bank0_enable),
        .write      (x_bank0_write),
        .address    (x_bank0_address),
        .write_data (x_bank0_write_data),
        .write_mask (x_bank0_write_mask),
        .read_data  (x_bank0_read_data)
    );

    sram_512x32 x_memory_bank1 (
        .clock      (core_clk),
        .enable     (x_bank1_enable),
        .write      (x_bank1_write),
        .address    (x_bank1_address),
        .write_data (x_bank1_write_data),
        .write_mask (x_bank1_write_mask),
        .read_data  (x_bank1_read_data)
    );

    sram_512x32 y_memory_bank0 (
        .clock      (core_clk),
        .enable     (y_bank0_enable),
        .write      (y_bank0_write),
        .address    (y_bank0_address),
        .write_data (y_bank0_write_data),
        .write_mask (y_bank0_write_mask),
        .read_data  (y_bank0_read_data)
    );

    sram_512x32 y_memory_bank1 (
        .clock      (core_clk),
        .enable     (y_bank1_enable),
        .write      (y_bank1_write),
        .address    (y_bank1_address),
        .write_data (y_bank1_write_data),
        .write_mask (y_bank1_write_mask),
        .read_data  (y_bank1_read_data)
    );

    dma_engine dma_engine (
        .clock                    (core_clk),
        .reset_n                  (core_reset_n),
        .power_on_reset_n         (power_on_reset_n),
        .test_enable              (scan_en),
        .system_address_write     (dma_system_write),
        .local_address_write      (dma_local_write),
        .control_write            (dma_control_write),
        .write_data               (dma_write_data),
        .system_address           (dma_system_address),
        .local_address            (dma_local_address),
        .control                  (dma_control),
        .busy                     (dma_busy),
        .stray_response           (stray_response),
        .stray_responses          (stray_responses),
        .stray_clear              (stray_clear),
        .sram_req_valid           (sram_req_valid),
        .sram_req_ready           (sram_req_ready),
        .sram_req_write           (sram_req_write),
        .sram_req_addr            (sram_req_addr),
        .sram_req_wdata           (sram_req_wdata),
        .sram_rsp_valid           (sram_rsp_valid),
        .sram_rsp_data            (sram_rsp_data),
        .local_request_valid      (dma_request_valid),
        .local_request_ready      (dma_request_ready),
        .local_request_memory     (dma_request_memory),
        .local_request_address    (dma_request_address),
        .local_request_write      (dma_request_write),
        .local_request_write_data (dma_request_write_data),
        .local_read_valid         (dma_read_valid),
        .local_read_data          (dma_read_data)
    );

    // ==================================================================
    // Add-compare-select and traceback
    // ==================================================================

    acs_unit #(
        .ACS_BUTTERFLIES (ACS_BUTTERFLIES)
    ) acs_unit (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .scan_enable            (scan_en),
        .step_valid_0           (alu0_acs_valid),
        .step_word_0            (alu0_acs_data),
        .step_valid_1           (alu1_acs_valid),
        .step_word_1            (alu1_acs_data),
        .control_write          (acs_control_write),
        .table_write            (acs_table_write),
        .write_data             (special_write_data),
        .overrun_clear          (acs_overrun_clear),
        .overrun                (acs_overrun),
        .busy                   (acs_busy),
        .steps                  (acs_steps),
        .cycles                 (acs_cycles),
        .survivor_write_enable  (survivor_write_enable),
        .survivor_write_address (survivor_write_address),
        .survivor_write_data    (survivor_write_data)
    );

    traceback_unit traceback_unit (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .scan_enable            (scan_en),
        .traceback_write        (traceback_write),
        .write_data             (special_write_data),
        .word_select            (traceback_select),
        .word                   (traceback_word),
        .busy                   (traceback_busy),
        .acs_busy               (acs_busy),
        .survivor_write_enable  (survivor_write_enable),
        .survivor_write_address (survivor_write_address),
        .survivor_read_enable   (survivor_read_enable),
        .survivor_read_address  (survivor_read_address),
        .survivor_read_data     (survivor_read_data)
    );

    sram_2p_256x16 survivor_memory (
        .clock         (core_clk),
        .write_enable  (survivor_write_enable),
        .write_address (survivor_write_address),
        .write_data    (survivor_write_data),
        .read_enable   (survivor_read_enable),
        .read_address  (survivor_read_address),
        .read_data     (survivor_read_data)
    );

    // ==================================================================
    // Special registers, samples and events
    // ==================================================================

    special_registers special_registers (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .core_valid             (core_special_valid),
        .core_kind              (e2_special_kind),
        .core_index             (e2_special_index),
        .core_event             (e2_special_event),
        .core_write_data        (special_write_data),
        .core_read_data         (core_read_data),
        .host_write             (host_register_write),
        .host_address           (host_register_address),
        .host_write_data        (host_register_write_data),
        .host_read_data         (host_register_read_data),
        .running                (running),
        .saturation_flag        (saturation_flag),
        .program_counter        (program_counter),
        .cycle_count            (cycle_count),
        .events                 (events),
        .dma_system_address     (dma_system_address),
        .dma_local_address      (dma_local_address),
        .dma_control            (dma_control),
        .dma_busy               (dma_busy),
        .stray_responses        (stray_responses),
        .sample_count           (sample_count),
        .sample_data            (sample_data),
        .acs_steps              (acs_steps),
        .acs_cycles             (acs_cycles),
        .acs_busy               (acs_busy),
        .traceback_busy         (traceback_busy),
        .traceback_word         (traceback_word),
        .traceback_select       (traceback_select),
        .sample_overflow        (sample_overflow),
        .sample_underflow       (sample_underflow),
        .packet_error           (packet_error),
        .refused                (refused),
        .stray_response         (stray_response),
        .acs_overrun            (acs_overrun),
        .loop_overflow          (loop_overflow),
        .sample_overflow_clear  (sample_overflow_clear),
        .sample_underflow_clear (sample_underflow_clear),
        .packet_error_clear     (packet_error_clear),
        .refused_clear          (refused_clear),
        .stray_clear            (stray_clear),
        .acs_overrun_clear      (acs_overrun_clear),
        .loop_overflow_clear    (loop_overflow_clear),
        .saturation_clear       (saturation_clear),
        .sample_pop             (sample_pop),
        .event_operation        (event_operation),
        .event_mode             (event_mode),
        .event_mask             (event_mask),
        .events_core_write      (events_core_write),
        .events_host_write      (events_host_write),
        .dma_system_write       (dma_system_write),
        .dma_local_write        (dma_local_write),
        .dma_control_write      (dma_control_write),
        .dma_write_data         (dma_write_data),
        .acs_control_write      (acs_control_write),
        .acs_table_write        (acs_table_write),
        .traceback_write        (traceback_write)
    );

    sample_fifo sample_fifo (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .dfe_valid       (dfe_valid),
        .dfe_data        (dfe_data),
        .pop             (sample_pop),
        .sample_data     (sample_data),
        .sample_count    (sample_count),
        .overflow        (sample_overflow),
        .overflow_clear  (sample_overflow_clear),
        .underflow       (sample_underflow),
        .underflow_clear (sample_underflow_clear)
    );

    event_unit event_unit (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .host_write      (events_host_write),
        .host_write_data (host_register_write_data[3:0]),
        .core_write      (events_core_write),
        .core_write_data (special_write_data[3:0]),
        .evt_strobe      (event_operation),
        .evt_mode        (event_mode),
        .evt_mask        (event_mask),
        .events          (events),
        .evt_out         (evt_out)
    );

    // ==================================================================
    // Host interface
    // ==================================================================

    host_interface host_interface (
        .host_clk               (host_clk),
        .host_reset_n           (host_reset_n),
        .host_in_valid          (host_in_valid),
        .host_in_ready          (host_in_ready),
        .host_in_data           (host_in_data),
        .host_in_last           (host_in_last),
        .host_out_valid         (host_out_valid),
        .host_out_ready         (host_out_ready),
        .host_out_data          (host_out_data),
        .host_out_last          (host_out_last),
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .core_running           (running | front_end_busy),
        .start                  (host_start),
        .start_address          (host_start_address),
        .halt                   (host_halt),
        .memory_request_valid   (memory_request_valid),
        .memory_request_ready   (memory_request_ready),
        .memory_request_space   (memory_request_space),
        .memory_request_address (memory_request_address),
        .memory_request_write   (memory_request_write),
        .memory_request_data    (memory_request_data),
        .memory_response_valid  (memory_response_valid),
        .memory_response_data   (memory_response_data),
        .register_address       (host_register_address),
        .register_write         (host_register_write),
        .register_write_data    (host_register_write_data),
        .register_read_data     (host_register_read_data),
        .packet_error           (packet_error),
        .packet_error_clear     (packet_error_clear),
        .refused                (refused),
        .refused_clear          (refused_clear)
    );

    // ==================================================================
    // Spare islands
    // ==================================================================

    // 68 islands, so that every row of the L, channels included, lies
    // within 150 um of one

    spare_island spare_island_00 (
        .clock (core_clk)
    );

    spare_island spare_island_01 (
        .clock (core_clk)
    );

    spare_island spare_island_02 (
        .clock (core_clk)
    );

    spare_island spare_island_03 (
        .clock (core_clk)
    );

    spare_island spare_island_04 (
        .clock (core_clk)
    );

    spare_island spare_island_05 (
        .clock (core_clk)
    );

    spare_island spare_island_06 (
        .clock (core_clk)
    );

    spare_island spare_island_07 (
        .clock (core_clk)
    );

    spare_island spare_island_08 (
        .clock (core_clk)
    );

    spare_island spare_island_09 (
        .clock (core_clk)
    );

    spare_island spare_island_10 (
        .clock (core_clk)
    );

    spare_island spare_island_11 (
        .clock (core_clk)
    );

    spare_island spare_island_12 (
        .clock (core_clk)
    );

    spare_island spare_island_13 (
        .clock (core_clk)
    );

    spare_island spare_island_14 (
        .clock (core_clk)
    );

    spare_island spare_island_15 (
        .clock (core_clk)
    );

    spare_island spare_island_16 (
        .clock (core_clk)
    );

    spare_island spare_island_17 (
        .clock (core_clk)
    );

    spare_island spare_island_18 (
        .clock (core_clk)
    );

    spare_island spare_island_19 (
        .clock (core_clk)
    );

    spare_island spare_island_20 (
        .clock (core_clk)
    );

    spare_island spare_island_21 (
        .clock (core_clk)
    );

    spare_island spare_island_22 (
        .clock (core_clk)
    );

    spare_island spare_island_23 (
        .clock (core_clk)
    );

    spare_island spare_island_24 (
        .clock (core_clk)
    );

    spare_island spare_island_25 (
        .clock (core_clk)
    );

    spare_island spare_island_26 (
        .clock (core_clk)
    );

    spare_island spare_island_27 (
        .clock (core_clk)
    );

    spare_island spare_island_28 (
        .clock (core_clk)
    );

    spare_island spare_island_29 (
        .clock (core_clk)
    );

    spare_island spare_island_30 (
        .clock (core_clk)
    );

    spare_island spare_island_31 (
        .clock (core_clk)
    );

    spare_island spare_island_32 (
        .clock (core_clk)
    );

    spare_island spare_island_33 (
        .clock (core_clk)
    );

    spare_island spare_island_34 (
        .clock (core_clk)
    );

    spare_island spare_island_35 (
        .clock (core_clk)
    );

    spare_island spare_island_36 (
        .clock (core_clk)
    );

    spare_island spare_island_37 (
        .clock (core_clk)
    );

    spare_island spare_island_38 (
        .clock (core_clk)
    );

    spare_island spare_island_39 (
        .clock (core_clk)
    );

    spare_island spare_island_40 (
        .clock (core_clk)
    );

    spare_island spare_island_41 (
        .clock (core_clk)
    );

    spare_island spare_island_42 (
        .clock (core_clk)
    );

    spare_island spare_island_43 (
        .clock (core_clk)
    );

    spare_island spare_island_44 (
        .clock (core_clk)
    );

    spare_island spare_island_45 (
        .clock (core_clk)
    );

    spare_island spare_island_46 (
        .clock (core_clk)
    );

    spare_island spare_island_47 (
        .clock (core_clk)
    );

    spare_island spare_island_48 (
        .clock (core_clk)
    );

    spare_island spare_island_49 (
        .clock (core_clk)
    );

    spare_island spare_island_50 (
        .clock (core_clk)
    );

    spare_island spare_island_51 (
        .clock (core_clk)
    );

    spare_island spare_island_52 (
        .clock (core_clk)
    );

    spare_island spare_island_53 (
        .clock (core_clk)
    );

    spare_island spare_island_54 (
        .clock (core_clk)
    );

    spare_island spare_island_55 (
        .clock (core_clk)
    );

    spare_island spare_island_56 (
        .clock (core_clk)
    );

    spare_island spare_island_57 (
        .clock (core_clk)
    );

    spare_island spare_island_58 (
        .clock (core_clk)
    );

    spare_island spare_island_59 (
        .clock (core_clk)
    );

    spare_island spare_island_60 (
        .clock (core_clk)
    );

    spare_island spare_island_61 (
        .clock (core_clk)
    );

    spare_island spare_island_62 (
        .clock (core_clk)
    );

    spare_island spare_island_63 (
        .clock (core_clk)
    );

    spare_island spare_island_64 (
        .clock (core_clk)
    );

    spare_island spare_island_65 (
        .clock (core_clk)
    );

    spare_island spare_island_66 (
        .clock (core_clk)
    );

    spare_island spare_island_67 (
        .clock (core_clk)
    );

    // Two more beside the MAC lanes' registered saturation events, which
    // the respin's flag takes as inputs

    spare_island spare_island_68 (
        .clock (core_clk)
    );

    spare_island spare_island_69 (
        .clock (core_clk)
    );

endmodule
