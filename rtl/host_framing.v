// ------------------------------------------------------------------
// host_framing.v     host port registers and packet framing
// ------------------------------------------------------------------

module host_framing #(
    parameter ADDRESS_BITS = 3
) (
    input  wire                  clock,
    input  wire                  reset_n,

    // inbound port
    input  wire                  host_in_valid,
    output reg                   host_in_ready,
    input  wire [31:0]           host_in_data,
    input  wire                  host_in_last,

    // outbound port
    output reg                   host_out_valid,
    input  wire                  host_out_ready,
    output reg  [31:0]           host_out_data,
    output reg                   host_out_last,

    // clear handshake, host side
    input  wire                  link_running,
    input  wire                  link_running_next,

    // inbound FIFO write side
    output wire                  inbound_write,
    output wire [32:0]           inbound_write_data,
    input  wire [ADDRESS_BITS:0] inbound_count,

    // outbound FIFO read side
    output wire                  outbound_read,
    input  wire [32:0]           outbound_read_data,
    input  wire                  outbound_empty
);

    localparam DEPTH      = 1 << ADDRESS_BITS;
    localparam ABORT_WORD = 32'hF000_0000;

    wire cut;

    // The link leaves run when either domain starts a FIFO clear. Since a
    // host reset also resets this module, a cut seen here comes from a core
    // reset.
    assign cut = link_running && !link_running_next;

    // ------------------------------------------------------------------
    // Inbound
    // ------------------------------------------------------------------

    reg        in_valid;
    reg        in_keep;
    reg [31:0] in_data;
    reg        in_last;
    reg        in_open;
    reg        dropping;

    wire                    in_transfer;
    wire                    in_open_next;
    wire [ADDRESS_BITS+1:0] in_claimed;
    wire                    ready_next;

    assign in_transfer  = host_in_valid && host_in_ready;
    assign in_open_next = in_transfer ? !host_in_last : in_open;

    // Ready is registered, so it must leave room for the word in the port
    // register, the word that may transfer now and the one after it.
    assign in_claimed = inbound_count + in_valid + host_in_ready;
    assign ready_next = link_running_next && (in_claimed < DEPTH);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_in_ready <= 1'b0;
            in_valid      <= 1'b0;
            in_keep       <= 1'b0;
            in_open       <= 1'b0;
            dropping      <= 1'b0;
        end else begin
            host_in_ready <= ready_next;
            in_valid      <= in_transfer;
            in_keep       <= !dropping;
            in_open       <= in_open_next;
            if (cut)
                dropping <= in_open_next;
            else if (in_transfer && host_in_last)
                dropping <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (in_transfer) begin
            in_data <= host_in_data;
            in_last <= host_in_last;
        end
    end

    // Words of a packet cut by a core reset are dropped up to its last word.
    assign inbound_write      = in_valid && in_keep && link_running;
    assign inbound_write_data = {in_last, in_data};

    // ------------------------------------------------------------------
    // Outbound
    // ------------------------------------------------------------------

    reg abort_pending;
    reg out_open;

    wire advance;
    wire load_abort;
    wire load_word;
    wire out_open_next;

    assign advance       = !host_out_valid || host_out_ready;
    assign load_abort    = advance && abort_pending;
    assign load_word     = advance && !abort_pending && link_running && !outbound_empty;
    assign outbound_read = load_word;

    assign out_open_next = load_abort ? 1'b0 : (load_word ? !outbound_read_data[32] : out_open);

    // A word that was valid when the core reset came stays until it is
    // taken, and the abort word follows it when its packet was still open.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_out_valid <= 1'b0;
            host_out_last  <= 1'b0;
            abort_pending  <= 1'b0;
            out_open       <= 1'b0;
        end else begin
            if (advance)
                host_out_valid <= load_abort || load_word;
            if (load_abort)
                host_out_last <= 1'b1;
            else if (load_word)
                host_out_last <= outbound_read_data[32];
            abort_pending <= (abort_pending && !load_abort) || (cut && out_open_next);
            out_open      <= out_open_next;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            host_out_data <= 32'd0;
        else if (load_abort)
            host_out_data <= ABORT_WORD;
        else if (load_word)
            host_out_data <= outbound_read_data[31:0];
    end

endmodule
