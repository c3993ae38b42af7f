// ------------------------------------------------------------------
// dma_engine.v     block transfers between system SRAM and X/Y
// ------------------------------------------------------------------

module dma_engine (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        power_on_reset_n,
    input  wire        test_enable,

    // Register writes from the decode
    input  wire        system_address_write,
    input  wire        local_address_write,
    input  wire        control_write,
    input  wire [31:0] write_data,

    // Register values
    output reg  [17:0] system_address,
    output reg  [10:0] local_address,
    output wire [31:0] control,
    output wire        busy,
    output reg         stray_response,
    output reg  [7:0]  stray_responses,
    input  wire        stray_clear,

    // System SRAM port
    output reg         sram_req_valid,
    input  wire        sram_req_ready,
    output reg         sram_req_write,
    output reg  [17:0] sram_req_addr,
    output reg  [31:0] sram_req_wdata,
    input  wire        sram_rsp_valid,
    input  wire [31:0] sram_rsp_data,

    // Local memory access through data_memory
    output wire        local_request_valid,
    input  wire        local_request_ready,
    output wire        local_request_memory,
    output wire [9:0]  local_request_address,
    output wire        local_request_write,
    output wire [31:0] local_request_write_data,
    input  wire        local_read_valid,
    input  wire [31:0] local_read_data
);

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    wire engine_clock;
    wire clock_enable;

    clock_gate engine_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clock (engine_clock)
    );

    // ------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------

    reg        active;
    reg        draining;
    reg        direction;
    reg        transfer_memory;
    reg [10:0] issue_remaining;
    reg [10:0] land_remaining;
    reg [17:0] sram_pointer;
    reg [9:0]  local_pointer;
    reg [2:0]  local_pending;

    // Response buffer
    reg [31:0] buffer [0:3];
    reg [1:0]  buffer_head;
    reg [1:0]  buffer_tail;
    reg [2:0]  buffer_count;

    // Port register and skid entry, cleared only at power-on
    reg        skid_valid;
    reg        skid_write;
    reg [17:0] skid_addr;
    reg [31:0] skid_wdata;

    // Read accounting, cleared only at power-on
    reg        read_accepted;
    reg [2:0]  outstanding;
    reg        response_valid;
    reg [31:0] response_data;

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    wire start = control_write & write_data[31] & ~active;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            system_address <= 18'd0;
            local_address  <= 11'd0;
        end else begin
            if (system_address_write & ~active)
                system_address <= write_data[17:0];
            if (local_address_write & ~active)
                local_address <= write_data[10:0];
        end
    end

    assign busy    = active;
    assign control = {active, 21'd0, land_remaining[9:0]};

    // ------------------------------------------------------------------
    // Read accounting
    // ------------------------------------------------------------------

    wire [2:0] reads_queued    = {2'b00, sram_req_valid & ~sram_req_write} + {2'b00, skid_valid & ~skid_write};
    wire [2:0] reads_issued    = outstanding + {2'b00, read_accepted};
    wire       response_stray  = response_valid & (reads_issued == 3'd0);
    wire       response_owned  = response_valid & (reads_issued != 3'd0);
    wire       response_kept   = response_owned & active & ~draining & ~direction;
    wire [2:0] reads_in_flight = reads_issued + reads_queued;
    wire       reads_drained   = (reads_in_flight == 3'd0);

    always @(posedge clock or negedge power_on_reset_n) begin
        if (!power_on_reset_n)
            response_valid <= 1'b0;
        else
            response_valid <= sram_rsp_valid;
    end

    always @(posedge engine_clock) begin
        response_data <= sram_rsp_data;
    end

    always @(posedge engine_clock or negedge power_on_reset_n) begin
        if (!power_on_reset_n) begin
            read_accepted <= 1'b0;
            outstanding   <= 3'd0;
        end else begin
            read_accepted <= sram_req_valid & ~sram_req_write & sram_req_ready;
            outstanding   <= reads_issued - {2'b00, response_owned};
        end
    end

    // Stray responses
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stray_response  <= 1'b0;
            stray_responses <= 8'd0;
        end else begin
            if (response_stray)
                stray_response <= 1'b1;
            else if (stray_clear)
                stray_response <= 1'b0;

            if (stray_clear)
                stray_responses <= {7'd0, response_stray};
            else if (response_stray & (stray_responses != 8'hFF))
                stray_responses <= stray_responses + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Request issue
    // ------------------------------------------------------------------

    wire buffer_full_soon = ({1'b0, reads_in_flight} + {1'b0, buffer_count}) >= 4'd4;
    wire local_full_soon  = (local_pending + buffer_count) >= 3'd4;

    // System SRAM reads, system to local
    wire push_read  = active & ~draining & ~direction & (issue_remaining != 11'd0) & ~skid_valid & ~buffer_full_soon;

    // System SRAM writes, local to system
    wire push_write = active & direction & (buffer_count != 3'd0) & ~skid_valid;

    wire        push       = push_read | push_write;
    wire [31:0] push_wdata = buffer[buffer_head];

    // Local reads and writes
    assign local_request_valid      = active & (direction ? (~draining & (issue_remaining != 11'd0) & ~local_full_soon)
                                                          : (buffer_count != 3'd0));
    assign local_request_memory     = transfer_memory;
    assign local_request_address    = local_pointer;
    assign local_request_write      = ~direction;
    assign local_request_write_data = buffer[buffer_head];

    wire local_accept = local_request_valid & local_request_ready;

    // ------------------------------------------------------------------
    // Port register and skid entry
    // ------------------------------------------------------------------

    // sram_req_ready only loads these registers. The issue logic never
    // waits for it, because a push taken while the port stalls lands in
    // the skid entry and the next push waits for that entry to empty.
    wire port_free = ~sram_req_valid | sram_req_ready;

    always @(posedge engine_clock or negedge power_on_reset_n) begin
        if (!power_on_reset_n) begin
            sram_req_valid <= 1'b0;
            sram_req_write <= 1'b0;
            sram_req_addr  <= 18'd0;
            sram_req_wdata <= 32'd0;
            skid_valid     <= 1'b0;
            skid_write     <= 1'b0;
            skid_addr      <= 18'd0;
            skid_wdata     <= 32'd0;
        end else if (port_free) begin
            if (skid_valid) begin
                sram_req_valid <= 1'b1;
                sram_req_write <= skid_write;
                sram_req_addr  <= skid_addr;
                sram_req_wdata <= skid_wdata;
                skid_valid     <= 1'b0;
            end else begin
                sram_req_valid <= push;
                sram_req_write <= push_write;
                sram_req_addr  <= sram_pointer;
                sram_req_wdata <= push_wdata;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_write <= push_write;
            skid_addr  <= sram_pointer;
            skid_wdata <= push_wdata;
        end
    end

    // ------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------

    wire buffer_push = response_kept | (local_read_valid & active & direction);
    wire buffer_pop  = push_write | (local_accept & ~direction);
    wire landed      = push_write | (local_accept & ~direction);
    wire finished    = active & ~draining & (land_remaining == 11'd0) & ~sram_req_valid & ~skid_valid;

    wire [31:0] buffer_data = direction ? local_read_data : response_data;

    always @(posedge engine_clock or negedge reset_n) begin
        if (!reset_n) begin
            active          <= 1'b0;
            draining        <= 1'b0;
            direction       <= 1'b0;
            transfer_memory <= 1'b0;
            issue_remaining <= 11'd0;
            land_remaining  <= 11'd0;
            sram_pointer    <= 18'd0;
            local_pointer   <= 10'd0;
            local_pending   <= 3'd0;
            buffer_head     <= 2'd0;
            buffer_tail     <= 2'd0;
            buffer_count    <= 3'd0;
        end else begin
            if (start) begin
                active          <= 1'b1;
                draining        <= 1'b1;
                direction       <= write_data[16];
                transfer_memory <= local_address[10];
                issue_remaining <= {1'b0, write_data[9:0]} + 11'd1;
                land_remaining  <= {1'b0, write_data[9:0]} + 11'd1;
                sram_pointer    <= system_address;
                local_pointer   <= local_address[9:0];
            end else begin
                // A new transfer waits for every read issued before it,
                // so no older response is taken as its data
                if (draining & reads_drained)
                    draining <= 1'b0;
                if (finished)
                    active <= 1'b0;

                if (push_read | (local_accept & direction))
                    issue_remaining <= issue_remaining - 11'd1;
                if (landed)
                    land_remaining <= land_remaining - 11'd1;
                if (push)
                    sram_pointer <= sram_pointer + 18'd1;
                if (local_accept)
                    local_pointer <= local_pointer + 10'd1;
            end

            local_pending <= local_pending + {2'b00, local_accept & direction} - {2'b00, local_read_valid & direction};

            if (buffer_push)
                buffer_tail <= buffer_tail + 2'd1;
            if (buffer_pop)
                buffer_head <= buffer_head + 2'd1;
            buffer_count <= buffer_count + {2'b00, buffer_push} - {2'b00, buffer_pop};
        end
    end

    always @(posedge engine_clock) begin
        if (buffer_push)
            buffer[buffer_tail] <= buffer_data;
    end

    assign clock_enable = active | control_write | sram_req_valid | skid_valid | read_accepted | (outstanding != 3'd0);

endmodule
