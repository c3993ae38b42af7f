// ------------------------------------------------------------------
// register_file.v     sixteen 32-bit general registers
// ------------------------------------------------------------------

module register_file #(
    parameter NUMBER_OF_READ_PORTS = 12
) (
    input  wire                               clock,
    input  wire                               reset_n,

    // read ports
    input  wire [4*NUMBER_OF_READ_PORTS-1:0]  read_address,
    output wire [32*NUMBER_OF_READ_PORTS-1:0] read_data,

    // E4 accumulator reads, one-hot selects, one copy per byte
    input  wire [63:0]                        accumulator0_select,
    output reg  [31:0]                        accumulator0_data,
    input  wire [63:0]                        accumulator1_select,
    output reg  [31:0]                        accumulator1_data,

    // load writes, end of B
    input  wire                               load0_enable,
    input  wire [3:0]                         load0_address,
    input  wire [31:0]                        load0_data,
    input  wire                               load1_enable,
    input  wire [3:0]                         load1_address,
    input  wire [31:0]                        load1_data,

    // ALU writes, end of E3
    input  wire                               alu0_enable,
    input  wire [3:0]                         alu0_address,
    input  wire [31:0]                        alu0_data,
    input  wire                               alu1_enable,
    input  wire [3:0]                         alu1_address,
    input  wire [31:0]                        alu1_data,

    // MAC writes, end of E5
    input  wire                               mac0_enable,
    input  wire [3:0]                         mac0_address,
    input  wire [31:0]                        mac0_data,
    input  wire                               mac1_enable,
    input  wire [3:0]                         mac1_address,
    input  wire [31:0]                        mac1_data
);

    wire [511:0] contents;

    // ------------------------------------------------------------------
    // Registers and write selection
    // ------------------------------------------------------------------

    // Writes of different instructions can land on one register in one
    // cycle (a load two instructions behind an ALU op, or four behind a
    // MAC), and the younger one must stay, so a load wins over an ALU
    // result and an ALU result over a MAC result. Within one instruction
    // lane or unit 1 wins.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            wire load1_hit = load1_enable & (load1_address == index);
            wire load0_hit = load0_enable & (load0_address == index);
            wire alu1_hit  = alu1_enable & (alu1_address == index);
            wire alu0_hit  = alu0_enable & (alu0_address == index);
            wire mac1_hit  = mac1_enable & (mac1_address == index);
            wire mac0_hit  = mac0_enable & (mac0_address == index);

            wire load1_select = load1_hit;
            wire load0_select = load0_hit & ~load1_hit;
            wire alu1_select  = alu1_hit & ~load1_hit & ~load0_hit;
            wire alu0_select  = alu0_hit & ~alu1_hit & ~load1_hit & ~load0_hit;
            wire mac1_select  = mac1_hit & ~alu0_hit & ~alu1_hit & ~load1_hit & ~load0_hit;
            wire mac0_select  = mac0_hit & ~mac1_hit & ~alu0_hit & ~alu1_hit & ~load1_hit & ~load0_hit;

            wire write = load1_hit | load0_hit | alu1_hit | alu0_hit | mac1_hit | mac0_hit;

            wire [31:0] write_data = ({32{load1_select}} & load1_data)
                                   | ({32{load0_select}} & load0_data)
                                   | ({32{alu1_select}} & alu1_data)
                                   | ({32{alu0_select}} & alu0_data)
                                   | ({32{mac1_select}} & mac1_data)
                                   | ({32{mac0_select}} & mac0_data);

            reg [31:0] value;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n)
                    value <= 32'd0;
                else if (write)
                    value <= write_data;
            end

            assign contents[32*index +: 32] = value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------

    genvar port;
    generate
        for (port = 0; port < NUMBER_OF_READ_PORTS; port = port + 1) begin : reader
            assign read_data[32*port +: 32] = contents[32*read_address[4*port +: 4] +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Accumulator reads
    // ------------------------------------------------------------------

    // Flat AND-OR of the one-hot selects. Byte k of the operand takes its
    // selects from copy k (bits 16k to 16k+15), so each select bit drives
    // eight AND inputs.
    integer entry_index;
    integer byte_index;

    always @(*) begin
        accumulator0_data = 32'd0;
        accumulator1_data = 32'd0;
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
            for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin
                accumulator0_data[8*byte_index +: 8] = accumulator0_data[8*byte_index +: 8] | (contents[32*entry_index + 8*byte_index +: 8] & {8{accumulator0_select[16*byte_index + entry_index]}});
                accumulator1_data[8*byte_index +: 8] = accumulator1_data[8*byte_index +: 8] | (contents[32*entry_index + 8*byte_index +: 8] & {8{accumulator1_select[16*byte_index + entry_index]}});
            end
        end
    end

endmodule
