// ------------------------------------------------------------------
// special_registers.v     core and host register decode
// ------------------------------------------------------------------

module special_registers (
    input  wire        clock,
    input  wire        reset_n,

    // core access in E2
    input  wire        core_valid,
    input  wire [1:0]  core_kind,
    input  wire [6:0]  core_index,
    input  wire [5:0]  core_event,
    input  wire [31:0] core_write_data,
    output reg  [31:0] core_read_data,

    // host access to space 4
    input  wire        host_write,
    input  wire [3:0]  host_address,
    input  wire [31:0] host_write_data,
    output reg  [31:0] host_read_data,

    // values
    input  wire        running,
    input  wire [9:0]  program_counter,
    input  wire [31:0] cycle_count,
    input  wire [3:0]  events,
    input  wire [17:0] dma_system_address,
    input  wire [10:0] dma_local_address,
    input  wire [31:0] dma_control,
    input  wire        dma_busy,
    input  wire [7:0]  stray_responses,
    input  wire [4:0]  sample_count,
    input  wire [31:0] sample_data,
    input  wire [31:0] acs_steps,
    input  wire [31:0] acs_cycles,
    input  wire        acs_busy,
    input  wire        traceback_busy,
    input  wire [31:0] traceback_word,
    output wire [2:0]  traceback_select,

    // sticky flags
    input  wire        sample_overflow,
    input  wire        sample_underflow,
    input  wire        packet_error,
    input  wire        refused,
    input  wire        stray_response,
    input  wire        acs_overrun,
    input  wire        loop_overflow,
    input  wire        saturation_flag,
    output wire        sample_overflow_clear,
    output wire        sample_underflow_clear,
    output wire        packet_error_clear,
    output wire        refused_clear,
    output wire        stray_clear,
    output wire        acs_overrun_clear,
    output wire        loop_overflow_clear,
    output wire        saturation_clear,

    // write strobes
    output wire        sample_pop,
    output wire        event_operation,
    output wire [1:0]  event_mode,
    output wire [3:0]  event_mask,
    output wire        events_core_write,
    output wire        events_host_write,
    output wire        dma_system_write,
    output wire        dma_local_write,
    output wire        dma_control_write,
    output wire [31:0] dma_write_data,
    output wire        acs_control_write,
    output wire        acs_table_write,
    output wire        traceback_write
);

    localparam KIND_READ  = 2'd0;
    localparam KIND_WRITE = 2'd1;
    localparam KIND_EVENT = 2'd2;

    // ------------------------------------------------------------------
    // Status word
    // ------------------------------------------------------------------

    wire [31:0] status = {20'd0, loop_overflow, acs_overrun, saturation_flag, traceback_busy, acs_busy, dma_busy,
                          stray_response, refused, packet_error, sample_underflow, sample_overflow,
                          running};

    // ------------------------------------------------------------------
    // Core decode
    // ------------------------------------------------------------------

    // The core reads STATUS in E2, after a younger HALT may have cleared
    // RUNNING, so its own reads return RUNNING as 1.
    wire core_read  = core_valid & (core_kind == KIND_READ);
    wire core_store = core_valid & (core_kind == KIND_WRITE);

    wire core_status      = core_store & (core_index == 7'h02);
    wire core_events      = core_store & (core_index == 7'h03);
    wire core_dma_system  = core_store & (core_index == 7'h08);
    wire core_dma_local   = core_store & (core_index == 7'h09);
    wire core_dma_control = core_store & (core_index == 7'h0A);
    wire core_dma         = core_dma_system | core_dma_local | core_dma_control;

    assign traceback_select = core_index[2:0];

    always @(*) begin
        case (core_index)
            7'h00:   core_read_data = sample_data;
            7'h01:   core_read_data = {27'd0, sample_count};
            7'h02:   core_read_data = {status[31:1], 1'b1};
            7'h03:   core_read_data = {28'd0, events};
            7'h08:   core_read_data = {14'd0, dma_system_address};
            7'h09:   core_read_data = {21'd0, dma_local_address};
            7'h0A:   core_read_data = dma_control;
            7'h10:   core_read_data = acs_steps;
            7'h13:   core_read_data = acs_cycles;
            7'h20,
            7'h21,
            7'h22,
            7'h23,
            7'h24,
            7'h25,
            7'h26,
            7'h27:   core_read_data = traceback_word;
            default: core_read_data = 32'd0;
        endcase
    end

    assign sample_pop        = core_read & (core_index == 7'h00);
    assign event_operation   = core_valid & (core_kind == KIND_EVENT);
    assign event_mode        = core_event[5:4];
    assign event_mask        = core_event[3:0];
    assign acs_control_write = core_store & (core_index == 7'h10);
    assign acs_table_write   = core_store & (core_index == 7'h11);
    assign traceback_write   = core_store & (core_index == 7'h12);

    // ------------------------------------------------------------------
    // Host decode
    // ------------------------------------------------------------------

    always @(*) begin
        case (host_address)
            4'h0:    host_read_data = status;
            4'h1:    host_read_data = {22'd0, program_counter};
            4'h2:    host_read_data = cycle_count;
            4'h3:    host_read_data = {28'd0, events};
            4'h4:    host_read_data = {14'd0, dma_system_address};
            4'h5:    host_read_data = {21'd0, dma_local_address};
            4'h6:    host_read_data = dma_control;
            4'h7:    host_read_data = {27'd0, sample_count};
            4'h8:    host_read_data = acs_steps;
            4'h9:    host_read_data = acs_cycles;
            4'hA:    host_read_data = {24'd0, stray_responses};
            default: host_read_data = 32'd0;
        endcase
    end

    wire host_status = host_write & (host_address == 4'h0);
    wire host_events = host_write & (host_address == 4'h3);

    // The DMA registers share one write bus. A host write that meets a core
    // write to another DMA register waits for the next cycle without one,
    // and a core write to its own register drops it, so the core's stays.
    reg        host_dma_pending;
    reg [1:0]  host_dma_register;
    reg [31:0] host_dma_data;

    wire       host_dma_new    = host_write & (host_address >= 4'h4) & (host_address <= 4'h6);
    wire [1:0] host_dma_select = host_dma_new ? host_address[1:0] : host_dma_register;
    wire       host_dma_offer  = host_dma_new | host_dma_pending;
    wire [1:0] core_dma_select = {core_dma_control, core_dma_local};
    wire       host_dma_apply  = host_dma_offer & ~core_dma;
    wire       host_dma_drop   = host_dma_offer & core_dma & (core_dma_select == host_dma_select);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_dma_pending  <= 1'b0;
            host_dma_register <= 2'd0;
            host_dma_data     <= 32'd0;
        end else begin
            host_dma_pending <= host_dma_offer & ~host_dma_apply & ~host_dma_drop;
            if (host_dma_new) begin
                host_dma_register <= host_address[1:0];
                host_dma_data     <= host_write_data;
            end
        end
    end

    wire [31:0] host_dma_value = host_dma_new ? host_write_data : host_dma_data;

    assign dma_system_write  = core_dma_system | (host_dma_apply & (host_dma_select == 2'd0));
    assign dma_local_write   = core_dma_local | (host_dma_apply & (host_dma_select == 2'd1));
    assign dma_control_write = core_dma_control | (host_dma_apply & (host_dma_select == 2'd2));
    assign dma_write_data    = core_dma ? core_write_data : host_dma_value;

    assign events_core_write = core_events;
    assign events_host_write = host_events;

    // Sticky flags clear on a 1 from either side.
    assign sample_overflow_clear  = (core_status & core_write_data[1]) | (host_status & host_write_data[1]);
    assign sample_underflow_clear = (core_status & core_write_data[2]) | (host_status & host_write_data[2]);
    assign packet_error_clear     = (core_status & core_write_data[3]) | (host_status & host_write_data[3]);
    assign refused_clear          = (core_status & core_write_data[4]) | (host_status & host_write_data[4]);
    assign stray_clear            = (core_status & core_write_data[5]) | (host_status & host_write_data[5]);
    assign acs_overrun_clear      = (core_status & core_write_data[10]) | (host_status & host_write_data[10]);
    assign loop_overflow_clear    = (core_status & core_write_data[11]) | (host_status & host_write_data[11]);
    assign saturation_clear       = (core_status & core_write_data[9]) | (host_status & host_write_data[9]);

endmodule
