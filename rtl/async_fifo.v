// ------------------------------------------------------------------
// async_fifo.v     dual-clock FIFO with Gray pointers
// ------------------------------------------------------------------

module async_fifo #(
    parameter WIDTH        = 33,
    parameter ADDRESS_BITS = 3
) (
    // write side
    input  wire                  write_clock,
    input  wire                  write_reset_n,
    input  wire                  write_clear,
    input  wire                  write_enable,
    input  wire [WIDTH-1:0]      write_data,
    output wire [ADDRESS_BITS:0] write_count,
    output wire                  write_peer_zero,

    // read side
    input  wire                  read_clock,
    input  wire                  read_reset_n,
    input  wire                  read_clear,
    input  wire                  read_enable,
    output wire [WIDTH-1:0]      read_data,
    output wire                  read_empty,
    output wire                  read_peer_zero
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    // The pointers have no reset. They hold through a reset of their own
    // domain and are cleared by the clear handshake, when both sides have
    // stopped, so the far side never sees them jump.

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    reg  [WIDTH-1:0]      words [0:DEPTH-1];
    reg  [ADDRESS_BITS:0] write_binary;
    reg  [ADDRESS_BITS:0] write_gray;
    wire [ADDRESS_BITS:0] write_binary_next;
    wire [ADDRESS_BITS:0] read_gray_synced;
    reg  [ADDRESS_BITS:0] read_binary_synced;
    wire                  write_accept;
    reg  [ADDRESS_BITS:0] read_binary;
    reg  [ADDRESS_BITS:0] read_gray;

    integer bit_index;

    synchronizer #(
        .WIDTH  (ADDRESS_BITS + 1),
        .STAGES (2)
    ) read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    always @(*) begin
        read_binary_synced[ADDRESS_BITS] = read_gray_synced[ADDRESS_BITS];
        for (bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index = bit_index - 1)
            read_binary_synced[bit_index] = read_binary_synced[bit_index+1] ^ read_gray_synced[bit_index];
    end

    assign write_count       = write_binary - read_binary_synced;
    assign write_accept      = write_enable && !write_count[ADDRESS_BITS];
    assign write_binary_next = write_binary + 1'b1;
    assign write_peer_zero   = (read_gray_synced == {(ADDRESS_BITS+1){1'b0}});

    always @(posedge write_clock) begin
        if (write_accept)
            words[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end

    always @(posedge write_clock) begin
        if (write_clear) begin
            write_binary <= {(ADDRESS_BITS+1){1'b0}};
            write_gray   <= {(ADDRESS_BITS+1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    wire [ADDRESS_BITS:0] read_binary_next;
    wire [ADDRESS_BITS:0] write_gray_synced;
    wire                  read_accept;

    synchronizer #(
        .WIDTH  (ADDRESS_BITS + 1),
        .STAGES (2)
    ) write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign read_empty       = (read_gray == write_gray_synced);
    assign read_accept      = read_enable && !read_empty;
    assign read_binary_next = read_binary + 1'b1;
    assign read_peer_zero   = (write_gray_synced == {(ADDRESS_BITS+1){1'b0}});
    assign read_data        = words[read_binary[ADDRESS_BITS-1:0]];

    always @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= {(ADDRESS_BITS+1){1'b0}};
            read_gray   <= {(ADDRESS_BITS+1){1'b0}};
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
