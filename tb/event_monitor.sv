// ------------------------------------------------------------------
// event_monitor.sv     evt_out pulse timing monitor
// ------------------------------------------------------------------

`timescale 1ns/1ps

module event_monitor (
    input logic       clock,
    input logic [3:0] events
);

    // Rising and falling edges of each event bit, stamped in core_clk
    // cycles. Sampled at the falling edge like the other monitors.

    longint cycle = 0;
    longint rises [4][$];
    longint falls [4][$];
    logic [3:0] previous = 4'd0;

    task automatic clear();
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            rises[bit_index].delete();
            falls[bit_index].delete();
        end
    endtask

    always @(negedge clock) begin
        cycle++;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (events[bit_index] && !previous[bit_index])
                rises[bit_index].push_back(cycle);
            if (!events[bit_index] && previous[bit_index])
                falls[bit_index].push_back(cycle);
        end
        previous = events;
    end

endmodule
