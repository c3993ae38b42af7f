// ------------------------------------------------------------------
// packet_engine.v     host packet decode and execution
// ------------------------------------------------------------------

module packet_engine #(
    parameter ADDRESS_BITS = 3
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  link_running,

    // inbound FIFO read side
    output wire                  inbound_read,
    input  wire [32:0]           inbound_read_data,
    input  wire                  inbound_empty,

    // outbound FIFO write side
    output reg                   outbound_write,
    output reg  [32:0]           outbound_write_data,
    input  wire [ADDRESS_BITS:0] outbound_count,

    // run control
    input  wire                  core_running,
    output reg                   start,
    output reg  [9:0]            start_address,
    output reg                   halt,

    // memory spaces 0 to 3
    output reg                   memory_request_valid,
    input  wire                  memory_request_ready,
    output reg  [1:0]            memory_request_space,
    output reg  [9:0]            memory_request_address,
    output reg                   memory_request_write,
    output reg  [63:0]           memory_request_data,
    input  wire                  memory_response_valid,
    input  wire [31:0]           memory_response_data,

    // register space 4
    output reg  [3:0]            register_address,
    output reg                   register_write,
    output reg  [31:0]           register_write_data,
    input  wire [31:0]           register_read_data,

    // sticky flags
    output reg                   packet_error,
    input  wire                  packet_error_clear,
    output reg                   refused,
    input  wire                  refused_clear
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    localparam COMMAND_WRITE = 4'h1;
    localparam COMMAND_READ  = 4'h2;
    localparam COMMAND_START = 4'h3;
    localparam COMMAND_HALT  = 4'h4;
    localparam COMMAND_REPLY = 4'h8;

    localparam SPACE_WIDE      = 3'd1;
    localparam SPACE_REGISTERS = 3'd4;

    localparam STATE_HEADER     = 3'd0;
    localparam STATE_WRITE      = 3'd1;
    localparam STATE_READ_COUNT = 3'd2;
    localparam STATE_REPLY      = 3'd3;
    localparam STATE_DISCARD    = 3'd4;

    // ------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------

    reg        word_valid;
    reg [31:0] word_data;
    reg        word_last;
    reg        word_take;
    reg        flushing;

    reg [ADDRESS_BITS:0] reads_in_flight;

    wire enabled;

    assign enabled      = link_running && !flushing;
    assign inbound_read = link_running && !inbound_empty && (!word_valid || word_take);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            word_valid <= 1'b0;
        else if (!link_running)
            word_valid <= 1'b0;
        else if (inbound_read)
            word_valid <= 1'b1;
        else if (word_take)
            word_valid <= 1'b0;
    end

    always @(posedge clock) begin
        if (inbound_read) begin
            word_data <= inbound_read_data[31:0];
            word_last <= inbound_read_data[32];
        end
    end

    // header fields
    wire [3:0] command;
    wire [3:0] header_space;
    wire       space_known;
    wire [8:0] read_length;
    wire       read_length_valid;

    assign command           = word_data[31:28];
    assign header_space      = word_data[27:24];
    assign space_known       = (header_space <= 4'd4);
    assign read_length       = word_data[8:0];
    assign read_length_valid = (read_length != 9'd0) && (read_length <= 9'd256);

    // ------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------

    reg [2:0]            state;
    reg [2:0]            space;
    reg [9:0]            address;
    reg [15:0]           header_address;
    reg [8:0]            word_index;
    reg                  refuse;
    reg                  pair_valid;
    reg [31:0]           pair_data;
    reg                  header_pending;
    reg [7:0]            reply_length;
    reg [8:0]            issue_left;
    reg [8:0]            capture_left;
    reg [ADDRESS_BITS:0] reserved;
    reg                  register_read_pending;

    wire                    space_memory;
    wire                    refuse_now;
    wire                    refuse_reply;
    wire [ADDRESS_BITS+1:0] claimed;
    wire                    credit;

    // program and wide table only while halted
    assign space_memory = (space != SPACE_REGISTERS);
    assign refuse_now   = core_running && (header_space <= 4'd1);
    assign refuse_reply = core_running && (space <= SPACE_WIDE);
    assign claimed      = outbound_count + reserved;
    assign credit       = (claimed < DEPTH);

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    reg [2:0] next_state;
    reg       error_event;
    reg       refused_event;
    reg       start_event;
    reg       halt_event;
    reg       open_reply;
    reg       write_register;
    reg       hold_pair;
    reg       write_memory;
    reg       issue_header;
    reg       issue_zero;
    reg       issue_register;
    reg       issue_memory;

    wire capture_response;
    wire capture_register;
    wire capture_data;
    wire reads_pending;

    assign capture_response = memory_response_valid && !flushing && reads_pending;
    assign capture_register = register_read_pending;
    assign capture_data     = capture_response || capture_register || issue_zero;

    always @(*) begin
        word_take      = 1'b0;
        next_state     = state;
        error_event    = 1'b0;
        refused_event  = 1'b0;
        start_event    = 1'b0;
        halt_event     = 1'b0;
        open_reply     = 1'b0;
        write_register = 1'b0;
        hold_pair      = 1'b0;
        write_memory   = 1'b0;
        issue_header   = 1'b0;
        issue_zero     = 1'b0;
        issue_register = 1'b0;
        issue_memory   = 1'b0;

        case (state)

            // header word
            STATE_HEADER: begin
                if (word_valid && enabled) begin
                    word_take = 1'b1;
                    case (command)
                        COMMAND_WRITE: begin
                            if (!space_known) begin
                                error_event = 1'b1;
                                if (!word_last)
                                    next_state = STATE_DISCARD;
                            end else if (!word_last) begin
                                next_state = STATE_WRITE;
                            end
                        end
                        COMMAND_READ: begin
                            if (!space_known || word_last) begin
                                error_event = 1'b1;
                                if (!word_last)
                                    next_state = STATE_DISCARD;
                            end else begin
                                next_state = STATE_READ_COUNT;
                            end
                        end
                        COMMAND_START: begin
                            if (!word_last) begin
                                error_event = 1'b1;
                                next_state  = STATE_DISCARD;
                            end else if (!space_known || core_running) begin
                                error_event = 1'b1;
                            end else begin
                                start_event = 1'b1;
                            end
                        end
                        COMMAND_HALT: begin
                            if (!word_last) begin
                                error_event = 1'b1;
                                next_state  = STATE_DISCARD;
                            end else if (!space_known) begin
                                error_event = 1'b1;
                            end else begin
                                halt_event = 1'b1;
                            end
                        end
                        default: begin
                            error_event = 1'b1;
                            if (!word_last)
                                next_state = STATE_DISCARD;
                        end
                    endcase
                end
            end

            // write data words
            STATE_WRITE: begin
                if (word_valid && enabled) begin
                    if (word_index[8]) begin
                        word_take   = 1'b1;
                        error_event = 1'b1;
                    end else if (refuse) begin
                        word_take     = 1'b1;
                        refused_event = 1'b1;
                    end else if (space == SPACE_REGISTERS) begin
                        word_take      = 1'b1;
                        write_register = 1'b1;
                    end else if (space == SPACE_WIDE && !address[0]) begin
                        word_take = 1'b1;
                        hold_pair = 1'b1;
                    end else if (space == SPACE_WIDE && !pair_valid) begin
                        word_take = 1'b1;
                    end else if (!memory_request_valid) begin
                        word_take    = 1'b1;
                        write_memory = 1'b1;
                    end
                    if (word_take && word_last)
                        next_state = STATE_HEADER;
                end
            end

            // read length word
            STATE_READ_COUNT: begin
                if (word_valid && enabled) begin
                    word_take = 1'b1;
                    if (!word_last) begin
                        error_event = 1'b1;
                        next_state  = STATE_DISCARD;
                    end else if (!read_length_valid) begin
                        error_event = 1'b1;
                        next_state  = STATE_HEADER;
                    end else begin
                        open_reply = 1'b1;
                        next_state = STATE_REPLY;
                    end
                end
            end

            // reply words
            STATE_REPLY: begin
                if (enabled && credit) begin
                    if (header_pending) begin
                        issue_header = 1'b1;
                    end else if (issue_left != 9'd0) begin
                        if (refuse)
                            issue_zero = 1'b1;
                        else if (!space_memory)
                            issue_register = 1'b1;
                        else if (!memory_request_valid)
                            issue_memory = 1'b1;
                    end
                end
                if (capture_data && capture_left == 9'd1)
                    next_state = STATE_HEADER;
            end

            // rest of a rejected packet
            default: begin
                if (word_valid && enabled) begin
                    word_take = 1'b1;
                    if (word_last)
                        next_state = STATE_HEADER;
                end
            end

        endcase
    end

    // ------------------------------------------------------------------
    // Packet registers
    // ------------------------------------------------------------------

    wire issue_any;

    assign issue_any = issue_header || issue_zero || issue_register || issue_memory;

    // A clear of the host FIFOs resets the packet state, like a reset of
    // either domain.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state                 <= STATE_HEADER;
            space                 <= 3'd0;
            address               <= 10'd0;
            header_address        <= 16'd0;
            word_index            <= 9'd0;
            refuse                <= 1'b0;
            pair_valid            <= 1'b0;
            header_pending        <= 1'b0;
            reply_length          <= 8'd0;
            issue_left            <= 9'd0;
            capture_left          <= 9'd0;
            reserved              <= {(ADDRESS_BITS+1){1'b0}};
            register_read_pending <= 1'b0;
            start                 <= 1'b0;
            start_address         <= 10'd0;
            halt                  <= 1'b0;
            register_write        <= 1'b0;
            register_address      <= 4'd0;
        end else if (!link_running) begin
            state                 <= STATE_HEADER;
            pair_valid            <= 1'b0;
            header_pending        <= 1'b0;
            issue_left            <= 9'd0;
            capture_left          <= 9'd0;
            reserved              <= {(ADDRESS_BITS+1){1'b0}};
            register_read_pending <= 1'b0;
            start                 <= 1'b0;
            halt                  <= 1'b0;
            register_write        <= 1'b0;
        end else begin
            state          <= next_state;
            start          <= start_event;
            halt           <= halt_event;
            register_write <= write_register;

            // header and length words
            if (word_take && state == STATE_HEADER) begin
                space          <= header_space[2:0];
                address        <= word_data[9:0];
                header_address <= word_data[15:0];
                word_index     <= 9'd0;
                refuse         <= refuse_now;
                pair_valid     <= 1'b0;
            end
            if (start_event)
                start_address <= word_data[9:0];
            if (open_reply) begin
                header_pending <= 1'b1;
                reply_length   <= read_length[7:0] - 8'd1;
                issue_left     <= read_length;
                capture_left   <= read_length;
                refuse         <= refuse_reply;
            end

            // write words
            if (word_take && state == STATE_WRITE) begin
                address <= address + 10'd1;
                if (!word_index[8])
                    word_index <= word_index + 9'd1;
            end
            if (hold_pair)
                pair_valid <= 1'b1;
            if (write_memory)
                pair_valid <= 1'b0;
            if (write_register)
                register_address <= address[3:0];

            // reply words
            if (issue_header)
                header_pending <= 1'b0;
            if (issue_zero || issue_register || issue_memory) begin
                issue_left <= issue_left - 9'd1;
                address    <= address + 10'd1;
            end
            if (issue_register)
                register_address <= address[3:0];
            register_read_pending <= issue_register;
            if (capture_data)
                capture_left <= capture_left - 9'd1;
            if (issue_any && !outbound_write)
                reserved <= reserved + 1'b1;
            else if (!issue_any && outbound_write)
                reserved <= reserved - 1'b1;
        end
    end

    always @(posedge clock) begin
        if (hold_pair)
            pair_data <= word_data;
        if (write_register)
            register_write_data <= word_data;
    end

    // ------------------------------------------------------------------
    // Reply register
    // ------------------------------------------------------------------

    // Every reply word is counted in reserved from its issue until it is
    // written, so the outbound FIFO always has room for it.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            outbound_write      <= 1'b0;
            outbound_write_data <= 33'd0;
        end else if (!link_running) begin
            outbound_write <= 1'b0;
        end else begin
            outbound_write <= issue_header || capture_data;
            if (issue_header)
                outbound_write_data <= {1'b0, COMMAND_REPLY, 1'b0, space, reply_length, header_address};
            else if (capture_response)
                outbound_write_data <= {capture_left == 9'd1, memory_response_data};
            else if (capture_register)
                outbound_write_data <= {capture_left == 9'd1, register_read_data};
            else if (issue_zero)
                outbound_write_data <= {capture_left == 9'd1, 32'd0};
        end
    end

    // ------------------------------------------------------------------
    // Memory request
    // ------------------------------------------------------------------

    // A request stays offered until it is taken, also through a FIFO
    // clear. Reads still in flight then are counted down and their data is
    // dropped before the next packet starts. A response with no read in
    // flight is ignored.
    wire request_taken;
    wire read_taken;

    assign request_taken = memory_request_valid && memory_request_ready;
    assign read_taken    = request_taken && !memory_request_write;
    assign reads_pending = (reads_in_flight != {(ADDRESS_BITS+1){1'b0}});

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            memory_request_valid   <= 1'b0;
            memory_request_space   <= 2'd0;
            memory_request_address <= 10'd0;
            memory_request_write   <= 1'b0;
        end else if (link_running && (write_memory || issue_memory)) begin
            memory_request_valid   <= 1'b1;
            memory_request_space   <= space[1:0];
            memory_request_write   <= write_memory;
            memory_request_address <= (space == SPACE_WIDE && write_memory) ? {address[9:1], 1'b0} : address;
        end else if (request_taken) begin
            memory_request_valid <= 1'b0;
        end
    end

    // Single words go in bits 31:0. A wide-table pair carries the even word
    // in bits 31:0 and the odd word in bits 63:32.
    always @(posedge clock) begin
        if (write_memory) begin
            memory_request_data[63:32] <= word_data;
            memory_request_data[31:0]  <= pair_valid ? pair_data : word_data;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reads_in_flight <= {(ADDRESS_BITS+1){1'b0}};
            flushing        <= 1'b1;
        end else begin
            if (read_taken && !(memory_response_valid && reads_pending))
                reads_in_flight <= reads_in_flight + 1'b1;
            else if (!read_taken && memory_response_valid && reads_pending)
                reads_in_flight <= reads_in_flight - 1'b1;
            if (!link_running)
                flushing <= 1'b1;
            else if (!reads_pending && !(memory_request_valid && !memory_request_write))
                flushing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------

    // A new event wins over a clear in the same cycle.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_error <= 1'b0;
            refused      <= 1'b0;
        end else begin
            if (error_event)
                packet_error <= 1'b1;
            else if (packet_error_clear)
                packet_error <= 1'b0;
            if (refused_event || (open_reply && refuse_reply))
                refused <= 1'b1;
            else if (refused_clear)
                refused <= 1'b0;
        end
    end

endmodule
