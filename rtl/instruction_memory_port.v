// ------------------------------------------------------------------
// instruction_memory_port.v     fetch and host access to program memory
// ------------------------------------------------------------------

module instruction_memory_port (
    input  wire        clock,
    input  wire        reset_n,

    // fetch and D1 wide-table read
    input  wire        fetch_enable_bank0,
    input  wire        fetch_enable_bank1,
    input  wire [8:0]  fetch_address,
    input  wire        wide_enable,
    input  wire        wide_capture,
    input  wire [7:0]  wide_address,

    // host memory requests, spaces 0 to 3
    input  wire        request_valid,
    output wire        request_ready,
    input  wire [1:0]  request_space,
    input  wire [9:0]  request_address,
    input  wire        request_write,
    input  wire [63:0] request_data,
    output wire        response_valid,
    output wire [31:0] response_data,

    // X and Y through data memory
    output wire        data_request_valid,
    input  wire        data_request_ready,
    output wire        data_request_memory,
    output wire [9:0]  data_request_address,
    output wire        data_request_write,
    output wire [31:0] data_request_write_data,
    input  wire        data_read_valid,
    input  wire [31:0] data_read_data,

    // program memory pins
    output wire        program_bank0_enable,
    output wire        program_bank1_enable,
    output wire        program_write,
    output wire [8:0]  program_address,
    output wire [31:0] program_write_data,
    input  wire [31:0] program_word_bank0,
    input  wire [31:0] program_word_bank1,

    // wide-table pins
    output wire        wide_low_enable,
    output wire        wide_high_enable,
    output wire        wide_table_capture,
    output wire        wide_write,
    output wire [7:0]  wide_table_address,
    output wire [63:0] wide_write_data,
    input  wire [63:0] wide_word_low,
    input  wire [63:0] wide_word_high
);

    localparam SPACE_PROGRAM = 2'd0;
    localparam SPACE_WIDE    = 2'd1;

    // ------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------

    // The packet engine offers spaces 0 and 1 only while the core is
    // halted and its front end is empty, so the host owns those pins then.
    wire host_program = request_valid & (request_space == SPACE_PROGRAM);
    wire host_wide    = request_valid & (request_space == SPACE_WIDE);
    wire host_data    = request_valid & request_space[1];

    assign request_ready = request_space[1] ? data_request_ready : 1'b1;

    assign data_request_valid      = host_data;
    assign data_request_memory     = request_space[0];
    assign data_request_address    = request_address;
    assign data_request_write      = request_write;
    assign data_request_write_data = request_data[31:0];

    // ------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------

    assign program_bank0_enable = fetch_enable_bank0 | (host_program & ~request_address[9]);
    assign program_bank1_enable = fetch_enable_bank1 | (host_program & request_address[9]);
    assign program_write        = host_program & request_write;
    assign program_address      = host_program ? request_address[8:0] : fetch_address;
    assign program_write_data   = request_data[31:0];

    // A wide-table word pair goes to the low macro for words 0 and 1 of an
    // entry and to the high macro for words 2 and 3.
    assign wide_low_enable    = wide_enable | (host_wide & ~request_address[1]);
    assign wide_high_enable   = wide_enable | (host_wide & request_address[1]);
    assign wide_write         = host_wide & request_write;
    assign wide_table_address = host_wide ? request_address[9:2] : wide_address;
    assign wide_write_data    = request_data;

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    // The macro reads at the end of the request cycle and its capture
    // register holds the word one cycle later.
    reg       access_valid;
    reg       access_wide;
    reg [1:0] access_word;
    reg       access_bank;
    reg       return_valid;
    reg       return_wide;
    reg [1:0] return_word;
    reg       return_bank;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
            access_wide  <= 1'b0;
            access_word  <= 2'd0;
            access_bank  <= 1'b0;
            return_valid <= 1'b0;
            return_wide  <= 1'b0;
            return_word  <= 2'd0;
            return_bank  <= 1'b0;
        end else begin
            access_valid <= (host_program | host_wide) & ~request_write;
            access_wide  <= request_space[0];
            access_word  <= request_address[1:0];
            access_bank  <= request_address[9];
            return_valid <= access_valid;
            return_wide  <= access_wide;
            return_word  <= access_word;
            return_bank  <= access_bank;
        end
    end

    reg [31:0] instruction_word;

    always @(*) begin
        case ({return_wide, return_word})
            3'b100:  instruction_word = wide_word_low[31:0];
            3'b101:  instruction_word = wide_word_low[63:32];
            3'b110:  instruction_word = wide_word_high[31:0];
            3'b111:  instruction_word = wide_word_high[63:32];
            default: instruction_word = return_bank ? program_word_bank1 : program_word_bank0;
        endcase
    end

    // A host read is captured in the cycle after its request whatever the
    // front end does, since a bank stall can still be holding it then.
    assign wide_table_capture = wide_capture | (access_valid & access_wide);

    assign response_valid = return_valid | data_read_valid;
    assign response_data  = return_valid ? instruction_word : data_read_data;

endmodule
