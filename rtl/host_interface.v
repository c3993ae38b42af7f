// ------------------------------------------------------------------
// host_interface.v     host packet ports, FIFOs and packet engine
// ------------------------------------------------------------------

module host_interface (
    // host domain
    input  wire        host_clk,
    input  wire        host_reset_n,
    input  wire        host_in_valid,
    output wire        host_in_ready,
    input  wire [31:0] host_in_data,
    input  wire        host_in_last,
    output wire        host_out_valid,
    input  wire        host_out_ready,
    output wire [31:0] host_out_data,
    output wire        host_out_last,

    // core domain
    input  wire        core_clk,
    input  wire        core_reset_n,

    // run control
    input  wire        core_running,
    output wire        start,
    output wire [9:0]  start_address,
    output wire        halt,

    // memory spaces 0 to 3
    output wire        memory_request_valid,
    input  wire        memory_request_ready,
    output wire [1:0]  memory_request_space,
    output wire [9:0]  memory_request_address,
    output wire        memory_request_write,
    output wire [63:0] memory_request_data,
    input  wire        memory_response_valid,
    input  wire [31:0] memory_response_data,

    // register space 4
    output wire [3:0]  register_address,
    output wire        register_write,
    output wire [31:0] register_write_data,
    input  wire [31:0] register_read_data,

    // sticky flags
    output wire        packet_error,
    input  wire        packet_error_clear,
    output wire        refused,
    input  wire        refused_clear
);

    localparam ADDRESS_BITS = 3;

    // ------------------------------------------------------------------
    // Clear handshake
    // ------------------------------------------------------------------

    wire host_stop;
    wire host_done;
    wire host_running;
    wire host_running_next;
    wire host_clear;
    wire host_peer_zero;

    wire core_stop;
    wire core_done;
    wire core_running_link;
    wire core_clear;
    wire core_peer_zero;

    wire inbound_write_peer_zero;
    wire inbound_read_peer_zero;
    wire outbound_write_peer_zero;
    wire outbound_read_peer_zero;

    assign host_peer_zero = inbound_write_peer_zero && outbound_read_peer_zero;
    assign core_peer_zero = inbound_read_peer_zero && outbound_write_peer_zero;

    fifo_clear host_side (
        .clock              (host_clk),
        .reset_n            (host_reset_n),
        .peer_state         ({core_stop, core_done}),
        .peer_pointers_zero (host_peer_zero),
        .stop               (host_stop),
        .done               (host_done),
        .running            (host_running),
        .running_next       (host_running_next),
        .clear              (host_clear)
    );

    fifo_clear core_side (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .peer_state         ({host_stop, host_done}),
        .peer_pointers_zero (core_peer_zero),
        .stop               (core_stop),
        .done               (core_done),
        .running            (core_running_link),
        .running_next       (),
        .clear              (core_clear)
    );

    // ------------------------------------------------------------------
    // Host framing
    // ------------------------------------------------------------------

    wire                  inbound_write;
    wire [32:0]           inbound_write_data;
    wire [ADDRESS_BITS:0] inbound_count;
    wire                  outbound_read;
    wire [32:0]           outbound_read_data;
    wire                  outbound_empty;

    host_framing #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) framing (
        .clock              (host_clk),
        .reset_n            (host_reset_n),
        .host_in_valid      (host_in_valid),
        .host_in_ready      (host_in_ready),
        .host_in_data       (host_in_data),
        .host_in_last       (host_in_last),
        .host_out_valid     (host_out_valid),
        .host_out_ready     (host_out_ready),
        .host_out_data      (host_out_data),
        .host_out_last      (host_out_last),
        .link_running       (host_running),
        .link_running_next  (host_running_next),
        .inbound_write      (inbound_write),
        .inbound_write_data (inbound_write_data),
        .inbound_count      (inbound_count),
        .outbound_read      (outbound_read),
        .outbound_read_data (outbound_read_data),
        .outbound_empty     (outbound_empty)
    );

    // ------------------------------------------------------------------
    // FIFOs
    // ------------------------------------------------------------------

    wire                  inbound_read;
    wire [32:0]           inbound_read_data;
    wire                  inbound_empty;
    wire                  outbound_write;
    wire [32:0]           outbound_write_data;
    wire [ADDRESS_BITS:0] outbound_count;

    async_fifo #(
        .WIDTH        (33),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) inbound_fifo (
        .write_clock     (host_clk),
        .write_reset_n   (host_reset_n),
        .write_clear     (host_clear),
        .write_enable    (inbound_write),
        .write_data      (inbound_write_data),
        .write_count     (inbound_count),
        .write_peer_zero (inbound_write_peer_zero),
        .read_clock      (core_clk),
        .read_reset_n    (core_reset_n),
        .read_clear      (core_clear),
        .read_enable     (inbound_read),
        .read_data       (inbound_read_data),
        .read_empty      (inbound_empty),
        .read_peer_zero  (inbound_read_peer_zero)
    );

    async_fifo #(
        .WIDTH        (33),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) outbound_fifo (
        .write_clock     (core_clk),
        .write_reset_n   (core_reset_n),
        .write_clear     (core_clear),
        .write_enable    (outbound_write && core_running_link),
        .write_data      (outbound_write_data),
        .write_count     (outbound_count),
        .write_peer_zero (outbound_write_peer_zero),
        .read_clock      (host_clk),
        .read_reset_n    (host_reset_n),
        .read_clear      (host_clear),
        .read_enable     (outbound_read),
        .read_data       (outbound_read_data),
        .read_empty      (outbound_empty),
        .read_peer_zero  (outbound_read_peer_zero)
    );

    // ------------------------------------------------------------------
    // Packet engine
    // ------------------------------------------------------------------

    packet_engine #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) engine (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .link_running           (core_running_link),
        .inbound_read           (inbound_read),
        .inbound_read_data      (inbound_read_data),
        .inbound_empty          (inbound_empty),
        .outbound_write         (outbound_write),
        .outbound_write_data    (outbound_write_data),
        .outbound_count         (outbound_count),
        .core_running           (core_running),
        .start                  (start),
        .start_address          (start_address),
        .halt                   (halt),
        .memory_request_valid   (memory_request_valid),
        .memory_request_ready   (memory_request_ready),
        .memory_request_space   (memory_request_space),
        .memory_request_address (memory_request_address),
        .memory_request_write   (memory_request_write),
        .memory_request_data    (memory_request_data),
        .memory_response_valid  (memory_response_valid),
        .memory_response_data   (memory_response_data),
        .register_address       (register_address),
        .register_write         (register_write),
        .register_write_data    (register_write_data),
        .register_read_data     (register_read_data),
        .packet_error           (packet_error),
        .packet_error_clear     (packet_error_clear),
        .refused                (refused),
        .refused_clear          (refused_clear)
    );

endmodule
