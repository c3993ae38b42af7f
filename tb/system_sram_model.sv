// ------------------------------------------------------------------
// system_sram_model.sv     system SRAM with 30-cycle read latency
// ------------------------------------------------------------------

`timescale 1ns/1ps

module system_sram_model #(
    parameter int WORDS = 262144
) (
    input  logic        clock,
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [17:0] request_address,
    input  logic [31:0] request_write_data,
    output logic        response_valid,
    output logic [31:0] response_data
);

    // Requests are taken at the falling edge (the value of the coming rising
    // edge) and responses are driven 1 ns after the rising edge, as every
    // other driver of the testbench does.

    typedef struct {
        longint      due;
        logic [31:0] data;
        bit          stale;
    } response_entry;

    logic [31:0]   memory [0:WORDS-1];
    response_entry pending [$];

    longint cycle              = 0;
    int     latency            = 30;
    int     ready_percent      = 100;
    bit     inject_stray       = 1'b0;
    int     strays_sent        = 0;
    int     reads_taken        = 0;
    int     writes_taken       = 0;
    int     responses_sent     = 0;
    int     errors             = 0;
    bit     check_stale        = 1'b0;
    bit     verbose            = 1'b0;
    longint last_request_cycle = 0;
    longint last_stale_cycle   = 0;

    initial begin
        request_ready  = 1'b0;
        response_valid = 1'b0;
        response_data  = 32'd0;
    end

    // image handling
    task automatic clear_memory();
        for (int address = 0; address < WORDS; address++)
            memory[address] = 32'd0;
    endtask

    task automatic load_image(input string file);
        $readmemh(file, memory);
    endtask

    // Marks every read still in flight as one from before a core reset
    task automatic mark_stale();
        foreach (pending[index])
            pending[index].stale = 1'b1;
    endtask

    function automatic int outstanding();
        return pending.size();
    endfunction

    function automatic int stale_outstanding();
        int count = 0;
        foreach (pending[index])
            if (pending[index].stale)
                count++;
        return count;
    endfunction

    // drive
    initial begin
        forever begin
            @(posedge clock);
            cycle++;
            #1;
            request_ready = ($urandom_range(99) < ready_percent);
            if (pending.size() > 0 && pending[0].due <= cycle) begin
                response_entry entry;
                entry          = pending.pop_front();
                response_valid = 1'b1;
                response_data  = entry.data;
                responses_sent++;
                if (entry.stale)
                    last_stale_cycle = cycle;
            end
            else if (inject_stray && pending.size() == 0) begin
                response_valid = 1'b1;
                response_data  = 32'hDEAD_5A5A;
                inject_stray   = 1'b0;
                strays_sent++;
            end
            else begin
                response_valid = 1'b0;
                response_data  = $urandom();
            end
        end
    end

    // take requests
    always @(negedge clock) begin
        if (request_valid && request_ready) begin
            last_request_cycle = cycle;
            if (verbose)
                $display("%t system SRAM %s %h %h", $realtime, request_write ? "write" : "read", request_address,
                         request_write_data);
            if (request_write) begin
                memory[request_address] = request_write_data;
                writes_taken++;
            end
            else begin
                response_entry entry;

                // A read issued while a read from before a core reset is
                // still unanswered could take that stale word as its own.
                if (check_stale && stale_outstanding() > 0) begin
                    errors++;
                    $display("BENCH FAIL: %0t system SRAM read at %h issued with %0d reads from before the core reset outstanding",
                             $realtime, request_address, stale_outstanding());
                end
                entry.due   = cycle + latency;
                entry.data  = memory[request_address];
                entry.stale = 1'b0;
                pending.push_back(entry);
                reads_taken++;
            end
        end
    end

endmodule
