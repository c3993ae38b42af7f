// ------------------------------------------------------------------
// fifo_clear.v     clear handshake for one side of the host FIFOs
// ------------------------------------------------------------------

module fifo_clear (
    input  wire       clock,
    input  wire       reset_n,

    // far side
    input  wire [1:0] peer_state,
    input  wire       peer_pointers_zero,
    output reg        stop,
    output reg        done,

    // this side
    output wire       running,
    output wire       running_next,
    output wire       clear
);

    // The state is the pair {stop, done}, and every step of the normal
    // sequence changes one bit, so the far side never samples a false state
    // in mid-change:
    //   run 00, stopping 10, cleared 11, release 01.
    // A reset jumps straight to stopping.

    wire [1:0] peer_synced;
    wire       peer_stop;
    wire       peer_done;

    synchronizer #(
        .WIDTH  (2),
        .STAGES (2)
    ) peer_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (peer_state),
        .data_out (peer_synced)
    );

    assign peer_stop = peer_synced[1];
    assign peer_done = peer_synced[0];

    // ------------------------------------------------------------------
    // State sequence
    // ------------------------------------------------------------------

    reg next_stop;
    reg next_done;

    always @(*) begin
        next_stop = stop;
        next_done = done;
        case ({stop, done})
            2'b00: begin
                if (peer_stop)
                    next_stop = 1'b1;
            end
            2'b10: begin
                if (peer_stop)
                    next_done = 1'b1;
            end
            2'b11: begin
                if (peer_done && peer_pointers_zero)
                    next_stop = 1'b0;
            end
            default: begin
                if (!peer_stop) begin
                    next_done = 1'b0;
                end else if (!peer_done) begin
                    next_stop = 1'b1;
                    next_done = 1'b0;
                end
            end
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stop <= 1'b1;
            done <= 1'b0;
        end else begin
            stop <= next_stop;
            done <= next_done;
        end
    end

    // Both sides clear their pointers only once both have stopped, so
    // neither side sees a pointer move that is not one Gray step.
    assign clear        = stop && !done && peer_stop;
    assign running      = !stop && !done;
    assign running_next = !next_stop && !next_done;

endmodule
