// ------------------------------------------------------------------
// data_memory.v     X and Y bank arbitration and load return
// ------------------------------------------------------------------

module data_memory (
    input  wire        clock,
    input  wire        reset_n,

    // Address unit 0, stage A
    input  wire        unit0_valid,
    input  wire        unit0_memory,
    input  wire [9:0]  unit0_address,
    input  wire        unit0_write,
    input  wire        unit0_write_low,
    input  wire        unit0_write_high,
    input  wire [31:0] unit0_write_data,
    input  wire [3:0]  unit0_register,

    // Address unit 1, stage A
    input  wire        unit1_valid,
    input  wire        unit1_memory,
    input  wire [9:0]  unit1_address,
    input  wire        unit1_write,
    input  wire        unit1_write_low,
    input  wire        unit1_write_high,
    input  wire [31:0] unit1_write_data,
    input  wire [3:0]  unit1_register,

    // Every stage from A to E4 holds in a cycle with bank_stall high
    output reg         bank_stall,

    // Copies of bank_stall, one for each group of loads
    output reg         bank_stall_register_file,
    output reg         bank_stall_operand_stage,
    output reg         bank_stall_alu_lane0,
    output reg         bank_stall_alu_lane1,
    output reg         bank_stall_mac_lane0,
    output reg         bank_stall_mac_lane1,
    output reg         bank_stall_unit0,
    output reg         bank_stall_unit1,
    output reg         bank_stall_wide_decode,

    // Loads of the instruction in stage B
    output wire        load0_valid,
    output wire [3:0]  load0_register,
    output wire [31:0] load0_data,
    output wire        load1_valid,
    output wire [3:0]  load1_register,
    output wire [31:0] load1_data,

    // The same loads, as register file writes
    output wire        load0_valid_register_file,
    output wire        load1_valid_register_file,

    // DMA access
    input  wire        dma_request_valid,
    output wire        dma_request_ready,
    input  wire        dma_request_memory,
    input  wire [9:0]  dma_request_address,
    input  wire        dma_request_write,
    input  wire [31:0] dma_request_write_data,
    output wire        dma_read_valid,
    output wire [31:0] dma_read_data,

    // Host access
    input  wire        host_request_valid,
    output wire        host_request_ready,
    input  wire        host_request_memory,
    input  wire [9:0]  host_request_address,
    input  wire        host_request_write,
    input  wire [31:0] host_request_write_data,
    output wire        host_read_valid,
    output wire [31:0] host_read_data,

    // X memory bank 0
    output wire        x_bank0_enable,
    output wire        x_bank0_write,
    output wire [8:0]  x_bank0_address,
    output wire [31:0] x_bank0_write_data,
    output wire [31:0] x_bank0_write_mask,
    input  wire [31:0] x_bank0_read_data,

    // X memory bank 1
    output wire        x_bank1_enable,
    output wire        x_bank1_write,
    output wire [8:0]  x_bank1_address,
    output wire [31:0] x_bank1_write_data,
    output wire [31:0] x_bank1_write_mask,
    input  wire [31:0] x_bank1_read_data,

    // Y memory bank 0
    output wire        y_bank0_enable,
    output wire        y_bank0_write,
    output wire [8:0]  y_bank0_address,
    output wire [31:0] y_bank0_write_data,
    output wire [31:0] y_bank0_write_mask,
    input  wire [31:0] y_bank0_read_data,

    // Y memory bank 1
    output wire        y_bank1_enable,
    output wire        y_bank1_write,
    output wire [8:0]  y_bank1_address,
    output wire [31:0] y_bank1_write_data,
    output wire [31:0] y_bank1_write_mask,
    input  wire [31:0] y_bank1_read_data
);

    // ------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------

    // Bank index: 0 X even, 1 X odd, 2 Y even, 3 Y odd
    wire [1:0] unit0_bank = {unit0_memory, unit0_address[0]};
    wire [1:0] unit1_bank = {unit1_memory, unit1_address[0]};
    wire [1:0] dma_bank   = {dma_request_memory, dma_request_address[0]};
    wire [1:0] host_bank  = {host_request_memory, host_request_address[0]};

    wire unit0_active = unit0_valid & ~bank_stall;
    wire unit1_active = unit1_valid & ~bank_stall;
    wire conflict     = unit0_active & unit1_active & (unit0_bank == unit1_bank);

    // Unit 1 waits one cycle on a conflict
    reg        deferred_write;
    reg        deferred_write_low;
    reg        deferred_write_high;
    reg [1:0]  deferred_bank;
    reg [8:0]  deferred_row;
    reg [31:0] deferred_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            deferred_write      <= 1'b0;
            deferred_write_low  <= 1'b0;
            deferred_write_high <= 1'b0;
            deferred_bank       <= 2'd0;
            deferred_row        <= 9'd0;
            deferred_data       <= 32'd0;
        end else begin
            if (conflict) begin
                deferred_write      <= unit1_write;
                deferred_write_low  <= unit1_write_low;
                deferred_write_high <= unit1_write_high;
                deferred_bank       <= unit1_bank;
                deferred_row        <= unit1_address[9:1];
                deferred_data       <= unit1_write_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank stall copies
    // ------------------------------------------------------------------

    // The stall reaches every stage from A to E4 across the die, so each
    // group of loads gets its own register, loaded from the same conflict
    // as bank_stall. The keep on each block stops synthesis from merging
    // the copies and bank_stall into one flop.

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall <= 1'b0;
        else
            bank_stall <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_register_file <= 1'b0;
        else
            bank_stall_register_file <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_operand_stage <= 1'b0;
        else
            bank_stall_operand_stage <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_alu_lane0 <= 1'b0;
        else
            bank_stall_alu_lane0 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_alu_lane1 <= 1'b0;
        else
            bank_stall_alu_lane1 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_mac_lane0 <= 1'b0;
        else
            bank_stall_mac_lane0 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_mac_lane1 <= 1'b0;
        else
            bank_stall_mac_lane1 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_unit0 <= 1'b0;
        else
            bank_stall_unit0 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_unit1 <= 1'b0;
        else
            bank_stall_unit1 <= conflict;
    end

    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bank_stall_wide_decode <= 1'b0;
        else
            bank_stall_wide_decode <= conflict;
    end

    // ------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------

    wire [3:0] deferred_hit;
    wire [3:0] unit0_hit;
    wire [3:0] unit1_hit;
    wire [3:0] core_hit;
    wire [3:0] dma_hit;
    wire [3:0] host_hit;

    wire [8:0]  bank_address [0:3];
    wire [31:0] bank_data    [0:3];
    wire [31:0] bank_mask    [0:3];
    wire [3:0]  bank_enable;
    wire [3:0]  bank_write;

    wire [31:0] unit0_mask    = {{16{unit0_write_high}}, {16{unit0_write_low}}};
    wire [31:0] unit1_mask    = {{16{unit1_write_high}}, {16{unit1_write_low}}};
    wire [31:0] deferred_mask = {{16{deferred_write_high}}, {16{deferred_write_low}}};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : arbiter

            // Address units first, then DMA, then host
            assign deferred_hit[bank] = bank_stall & (deferred_bank == bank);
            assign unit0_hit[bank]    = unit0_active & (unit0_bank == bank);
            assign unit1_hit[bank]    = unit1_active & (unit1_bank == bank) & ~conflict;
            assign core_hit[bank]     = deferred_hit[bank] | unit0_hit[bank] | unit1_hit[bank];
            assign dma_hit[bank]      = dma_request_valid & (dma_bank == bank) & ~core_hit[bank];
            assign host_hit[bank]     = host_request_valid & (host_bank == bank) & ~core_hit[bank] & ~dma_hit[bank];

            assign bank_enable[bank] = core_hit[bank] | dma_hit[bank] | host_hit[bank];

            assign bank_write[bank] = (deferred_hit[bank] & deferred_write)
                                    | (unit0_hit[bank] & unit0_write)
                                    | (unit1_hit[bank] & unit1_write)
                                    | (dma_hit[bank] & dma_request_write)
                                    | (host_hit[bank] & host_request_write);

            assign bank_address[bank] = ({9{deferred_hit[bank]}} & deferred_row)
                                      | ({9{unit0_hit[bank]}} & unit0_address[9:1])
                                      | ({9{unit1_hit[bank]}} & unit1_address[9:1])
                                      | ({9{dma_hit[bank]}} & dma_request_address[9:1])
                                      | ({9{host_hit[bank]}} & host_request_address[9:1]);

            assign bank_data[bank] = ({32{deferred_hit[bank]}} & deferred_data)
                                   | ({32{unit0_hit[bank]}} & unit0_write_data)
                                   | ({32{unit1_hit[bank]}} & unit1_write_data)
                                   | ({32{dma_hit[bank]}} & dma_request_write_data)
                                   | ({32{host_hit[bank]}} & host_request_write_data);

            assign bank_mask[bank] = ({32{deferred_hit[bank]}} & deferred_mask)
                                   | ({32{unit0_hit[bank]}} & unit0_mask)
                                   | ({32{unit1_hit[bank]}} & unit1_mask)
                                   | {32{dma_hit[bank] | host_hit[bank]}};
        end
    endgenerate

    assign dma_request_ready  = ~core_hit[dma_bank];
    assign host_request_ready = ~core_hit[host_bank] & ~(dma_request_valid & (dma_bank == host_bank));

    // Macro pins
    assign x_bank0_enable     = bank_enable[0];
    assign x_bank0_write      = bank_write[0];
    assign x_bank0_address    = bank_address[0];
    assign x_bank0_write_data = bank_data[0];
    assign x_bank0_write_mask = bank_mask[0];

    assign x_bank1_enable     = bank_enable[1];
    assign x_bank1_write      = bank_write[1];
    assign x_bank1_address    = bank_address[1];
    assign x_bank1_write_data = bank_data[1];
    assign x_bank1_write_mask = bank_mask[1];

    assign y_bank0_enable     = bank_enable[2];
    assign y_bank0_write      = bank_write[2];
    assign y_bank0_address    = bank_address[2];
    assign y_bank0_write_data = bank_data[2];
    assign y_bank0_write_mask = bank_mask[2];

    assign y_bank1_enable     = bank_enable[3];
    assign y_bank1_write      = bank_write[3];
    assign y_bank1_address    = bank_address[3];
    assign y_bank1_write_data = bank_data[3];
    assign y_bank1_write_mask = bank_mask[3];

    // ------------------------------------------------------------------
    // Load tracking, stages M and B
    // ------------------------------------------------------------------

    reg        stall_after;
    reg        m_load0_valid;
    reg [1:0]  m_load0_bank;
    reg [3:0]  m_load0_register;
    reg        m_load1_valid;
    reg [1:0]  m_load1_bank;
    reg [3:0]  m_load1_register;
    reg        b_load0_valid;
    reg [1:0]  b_load0_bank;
    reg [3:0]  b_load0_register;
    reg        b_load0_saved;
    reg        b_load1_valid;
    reg [1:0]  b_load1_bank;
    reg [3:0]  b_load1_register;
    reg        b_load1_saved;
    reg [31:0] saved0;
    reg [31:0] saved1;

    reg [31:0] b_capture0;
    reg [31:0] b_capture1;
    reg [31:0] m_capture0;

    always @(*) begin
        case (b_load0_bank)
            2'd0:    b_capture0 = x_bank0_read_data;
            2'd1:    b_capture0 = x_bank1_read_data;
            2'd2:    b_capture0 = y_bank0_read_data;
            default: b_capture0 = y_bank1_read_data;
        endcase
    end

    always @(*) begin
        case (b_load1_bank)
            2'd0:    b_capture1 = x_bank0_read_data;
            2'd1:    b_capture1 = x_bank1_read_data;
            2'd2:    b_capture1 = y_bank0_read_data;
            default: b_capture1 = y_bank1_read_data;
        endcase
    end

    always @(*) begin
        case (m_load0_bank)
            2'd0:    m_capture0 = x_bank0_read_data;
            2'd1:    m_capture0 = x_bank1_read_data;
            2'd2:    m_capture0 = y_bank0_read_data;
            default: m_capture0 = y_bank1_read_data;
        endcase
    end

    assign load0_data = b_load0_saved ? saved0 : b_capture0;
    assign load1_data = b_load1_saved ? saved1 : b_capture1;

    // A held stage B loses its capture registers to the accesses behind
    // it, and on a conflict unit 0's word is overwritten by unit 1's one
    // cycle before stage B. Both are kept in the saved registers.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stall_after      <= 1'b0;
            m_load0_valid    <= 1'b0;
            m_load0_bank     <= 2'd0;
            m_load0_register <= 4'd0;
            m_load1_valid    <= 1'b0;
            m_load1_bank     <= 2'd0;
            m_load1_register <= 4'd0;
            b_load0_valid    <= 1'b0;
            b_load0_bank     <= 2'd0;
            b_load0_register <= 4'd0;
            b_load0_saved    <= 1'b0;
            b_load1_valid    <= 1'b0;
            b_load1_bank     <= 2'd0;
            b_load1_register <= 4'd0;
            b_load1_saved    <= 1'b0;
        end else begin
            stall_after <= bank_stall;
            if (bank_stall) begin
                b_load0_saved <= 1'b1;
                b_load1_saved <= 1'b1;
            end else begin
                m_load0_valid    <= unit0_active & ~unit0_write;
                m_load0_bank     <= unit0_bank;
                m_load0_register <= unit0_register;
                m_load1_valid    <= unit1_active & ~unit1_write;
                m_load1_bank     <= unit1_bank;
                m_load1_register <= unit1_register;
                b_load0_valid    <= m_load0_valid;
                b_load0_bank     <= m_load0_bank;
                b_load0_register <= m_load0_register;
                b_load0_saved    <= stall_after;
                b_load1_valid    <= m_load1_valid;
                b_load1_bank     <= m_load1_bank;
                b_load1_register <= m_load1_register;
                b_load1_saved    <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (bank_stall)
            saved0 <= load0_data;
        else if (stall_after)
            saved0 <= m_capture0;
        if (bank_stall)
            saved1 <= load1_data;
    end

    assign load0_valid    = b_load0_valid & ~bank_stall_operand_stage;
    assign load0_register = b_load0_register;
    assign load1_valid    = b_load1_valid & ~bank_stall_operand_stage;
    assign load1_register = b_load1_register;

    assign load0_valid_register_file = b_load0_valid & ~bank_stall_register_file;
    assign load1_valid_register_file = b_load1_valid & ~bank_stall_register_file;

    // ------------------------------------------------------------------
    // DMA and host reads
    // ------------------------------------------------------------------

    // Read data sits in the capture register two cycles after acceptance
    reg        dma_read_m;
    reg [1:0]  dma_read_m_bank;
    reg        dma_read_b;
    reg [1:0]  dma_read_b_bank;
    reg        host_read_m;
    reg [1:0]  host_read_m_bank;
    reg        host_read_b;
    reg [1:0]  host_read_b_bank;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dma_read_m       <= 1'b0;
            dma_read_m_bank  <= 2'd0;
            dma_read_b       <= 1'b0;
            dma_read_b_bank  <= 2'd0;
            host_read_m      <= 1'b0;
            host_read_m_bank <= 2'd0;
            host_read_b      <= 1'b0;
            host_read_b_bank <= 2'd0;
        end else begin
            dma_read_m       <= dma_request_valid & dma_request_ready & ~dma_request_write;
            dma_read_m_bank  <= dma_bank;
            dma_read_b       <= dma_read_m;
            dma_read_b_bank  <= dma_read_m_bank;
            host_read_m      <= host_request_valid & host_request_ready & ~host_request_write;
            host_read_m_bank <= host_bank;
            host_read_b      <= host_read_m;
            host_read_b_bank <= host_read_m_bank;
        end
    end

    reg [31:0] dma_capture;
    reg [31:0] host_capture;

    always @(*) begin
        case (dma_read_b_bank)
            2'd0:    dma_capture = x_bank0_read_data;
            2'd1:    dma_capture = x_bank1_read_data;
            2'd2:    dma_capture = y_bank0_read_data;
            default: dma_capture = y_bank1_read_data;
        endcase
    end

    always @(*) begin
        case (host_read_b_bank)
            2'd0:    host_capture = x_bank0_read_data;
            2'd1:    host_capture = x_bank1_read_data;
            2'd2:    host_capture = y_bank0_read_data;
            default: host_capture = y_bank1_read_data;
        endcase
    end

    assign dma_read_valid  = dma_read_b;
    assign dma_read_data   = dma_capture;
    assign host_read_valid = host_read_b;
    assign host_read_data  = host_capture;

endmodule
