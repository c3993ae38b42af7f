// ------------------------------------------------------------------
// valid_ready_checker.sv     valid/ready port protocol checker
// ------------------------------------------------------------------

`timescale 1ns/1ps

module valid_ready_checker #(
    parameter int    WIDTH = 33,
    parameter string NAME  = "port"
) (
    input logic             clock,
    input logic             transfer_block_n,
    input logic             far_block_n,
    input logic             valid_low_n,
    input logic             rise_block_n,
    input logic             valid,
    input logic             ready,
    input logic [WIDTH-1:0] payload
);

    // Every input of this checker is sampled at the falling edge. Outputs
    // of the design change only at the rising edge and the testbench drives
    // shortly after it, so a value seen here is the value of the next
    // rising edge, free of any race with the design's own registers.

    int          errors        = 0;
    int          transfers     = 0;
    logic        offered       = 1'b0;
    logic [WIDTH-1:0] held_payload;
    logic        previous_valid = 1'b0;
    logic [2:0]  transfer_history = 3'b111;
    logic [5:0]  far_history      = 6'b111111;
    logic [2:0]  low_history      = 3'b111;
    logic [2:0]  rise_history     = 3'b111;
    logic        checking      = 1'b0;

    task automatic report(input string message);
        errors++;
        if (errors <= 5)
            $display("BENCH FAIL: %0t %s %s", $realtime, NAME, message);
    endtask

    always @(negedge clock) begin
        logic in_transfer_block;
        logic in_low_reset;
        logic in_rise_block;
        logic recent_low_reset;

        transfer_history = {transfer_history[1:0], transfer_block_n};
        far_history      = {far_history[4:0], far_block_n};
        low_history      = {low_history[1:0], valid_low_n};
        rise_history     = {rise_history[1:0], rise_block_n};

        // A reset pin held low over three samples has reached its logic. A
        // reset of the other clock domain reaches the port through a
        // synchronizer and gets six.
        in_transfer_block = (transfer_history == 3'b000) || (far_history == 6'b000000);
        in_low_reset      = (low_history == 3'b000);
        in_rise_block     = (rise_history == 3'b000);
        recent_low_reset  = (low_history != 3'b111);

        // checks start once both resets have released after power-on
        if (transfer_block_n && far_block_n && valid_low_n && rise_block_n)
            checking = 1'b1;

        if (checking) begin

            // no unknown values
            if ($isunknown(valid) || $isunknown(ready))
                report("valid or ready is unknown");
            else if (valid && $isunknown(payload))
                report($sformatf("payload is unknown: %h", payload));

            // offer held until taken
            if (offered && !recent_low_reset) begin
                if (!valid)
                    report("valid fell before the word was taken");
                else if (payload !== held_payload)
                    report($sformatf("payload changed while offered: %h to %h", held_payload, payload));
            end

            // resets
            if (valid && ready && in_transfer_block)
                report("transfer while the logic behind the port is in reset");
            if (valid && in_low_reset)
                report("valid high during reset");
            if (valid && !previous_valid && in_rise_block)
                report("new request during reset");
        end

        if (valid && ready)
            transfers++;
        offered        = valid && !ready;
        held_payload   = payload;
        previous_valid = valid;
    end

endmodule
