// ------------------------------------------------------------------
// event_unit.v     EVENTS register, EVT control and event outputs
// ------------------------------------------------------------------

module event_unit (
    input  wire       clock,
    input  wire       reset_n,

    // EVENTS register writes
    input  wire       host_write,
    input  wire [3:0] host_write_data,
    input  wire       core_write,
    input  wire [3:0] core_write_data,

    // EVT instruction
    input  wire       evt_strobe,
    input  wire [1:0] evt_mode,
    input  wire [3:0] evt_mask,

    // register value and outputs
    output reg  [3:0] events,
    output reg  [3:0] evt_out
);

    localparam MODE_SET   = 2'd0;
    localparam MODE_CLEAR = 2'd1;
    localparam MODE_PULSE = 2'd2;

    reg [3:0] after_host;
    reg [3:0] after_core;
    reg [3:0] next_events;
    reg [3:0] next_pulse;

    // The host write applies first, then the core write and EVT, so the
    // core's action of the cycle is the one that stays. A pulse raises its
    // outputs for one cycle and leaves EVENTS as it is.
    always @(*) begin
        after_host  = host_write ? host_write_data : events;
        after_core  = core_write ? core_write_data : after_host;
        next_events = after_core;
        next_pulse  = 4'd0;
        if (evt_strobe && evt_mode == MODE_SET)
            next_events = after_core | evt_mask;
        else if (evt_strobe && evt_mode == MODE_CLEAR)
            next_events = after_core & ~evt_mask;
        else if (evt_strobe && evt_mode == MODE_PULSE)
            next_pulse = evt_mask;
    end

    // registers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            events  <= 4'd0;
            evt_out <= 4'd0;
        end else begin
            events  <= next_events;
            evt_out <= next_events | next_pulse;
        end
    end

endmodule
