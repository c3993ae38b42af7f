// ------------------------------------------------------------------
// scan_shift_tb.v     flush and pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD     = 40.0;
    localparam      CHAINS     = 8;
    localparam      MAX_CYCLES = 16384;

    // ==================================================================
    // Design in shift mode
    // ==================================================================

    reg               core_clk = 1'b0;
    reg               host_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wire        host_in_ready;
    wire        host_out_valid;
    wire [31:0] host_out_data;
    wire        host_out_last;
    wire        sram_req_valid;
    wire        sram_req_write;
    wire [17:0] sram_req_addr;
    wire [31:0] sram_req_wdata;
    wire [3:0]  evt_out;

    // Resets stay released, so that test_mode passes them straight to
    // the flops and no flop is cleared while it shifts.
    downham_dsp dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .host_clk       (host_clk),
        .host_rst_n     (1'b1),
        .host_in_valid  (1'b0),
        .host_in_ready  (host_in_ready),
        .host_in_data   (32'd0),
        .host_in_last   (1'b0),
        .host_out_valid (host_out_valid),
        .host_out_ready (1'b0),
        .host_out_data  (host_out_data),
        .host_out_last  (host_out_last),
        .sram_req_valid (sram_req_valid),
        .sram_req_ready (1'b0),
        .sram_req_write (sram_req_write),
        .sram_req_addr  (sram_req_addr),
        .sram_req_wdata (sram_req_wdata),
        .sram_rsp_valid (1'b0),
        .sram_rsp_data  (32'd0),
        .dfe_valid      (1'b0),
        .dfe_data       (32'd0),
        .evt_out        (evt_out),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Chain lengths
    // ==================================================================

    integer chain_length [0:CHAINS-1];
    integer longest;
    integer chain;
    reg     lengths_given;

    initial begin
        lengths_given = 1'b1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_length[chain] = 0;
        end
        if (!$value$plusargs("chain_length_0=%d", chain_length[0])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_1=%d", chain_length[1])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_2=%d", chain_length[2])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_3=%d", chain_length[3])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_4=%d", chain_length[4])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_5=%d", chain_length[5])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_6=%d", chain_length[6])) lengths_given = 1'b0;
        if (!$value$plusargs("chain_length_7=%d", chain_length[7])) lengths_given = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] < 1) lengths_given = 1'b0;
            if (chain_length[chain] > longest) longest = chain_length[chain];
        end
    end

    // ==================================================================
    // Shift
    // ==================================================================

    // The flush (0011 repeated) is followed by a pseudo-random pattern
    // from a 16-bit LFSR per chain. The pattern has no period near a
    // chain length, so a chain one flop longer or shorter fails.
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [15:0]       lfsr [0:CHAINS-1];

    integer flush_cycles;
    integer pattern_cycles;
    integer cycles;
    integer cycle;
    integer flush_checked   [0:CHAINS-1];
    integer flush_errors    [0:CHAINS-1];
    integer pattern_checked [0:CHAINS-1];
    integer pattern_errors  [0:CHAINS-1];
    integer first_error     [0:CHAINS-1];
    integer failed_chains;
    reg     expected;
    reg [CHAINS-1:0] bits;

    initial begin
        #1;
        if (!lengths_given) begin
            $display("scan_shift_tb: a chain length is missing or below 1");
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        flush_cycles   = (longest + 4) / 4 * 4;
        pattern_cycles = longest + 64;
        cycles         = flush_cycles + pattern_cycles + longest;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift_tb: %0d cycles needed, %0d allowed", cycles, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]            = 16'hACE1 ^ (chain * 16'h1F35);
            flush_checked[chain]   = 0;
            flush_errors[chain]    = 0;
            pattern_checked[chain] = 0;
            pattern_errors[chain]  = 0;
            first_error[chain]     = -1;
        end

        // After n rising edges, the last flop of a chain of length L
        // holds the bit sent in cycle n - L.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(PERIOD / 4.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    expected = sent[cycle - chain_length[chain]][chain];
                    if (cycle - chain_length[chain] < flush_cycles) begin
                        flush_checked[chain] = flush_checked[chain] + 1;
                    end else begin
                        pattern_checked[chain] = pattern_checked[chain] + 1;
                    end
                    if (scan_out[chain] !== expected) begin
                        if (first_error[chain] < 0) first_error[chain] = cycle;
                        if (cycle - chain_length[chain] < flush_cycles) begin
                            flush_errors[chain] = flush_errors[chain] + 1;
                        end else begin
                            pattern_errors[chain] = pattern_errors[chain] + 1;
                        end
                    end
                end
            end

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < flush_cycles) begin
                    bits[chain] = cycle[1];
                end else begin
                    bits[chain] = lfsr[chain][0];
                    lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                                   lfsr[chain][15:1]};
                end
            end
            scan_in = bits;
            sent[cycle] = bits;

            #(PERIOD / 4.0);
            core_clk = 1'b1;
            host_clk = 1'b1;
            #(PERIOD / 2.0);
            core_clk = 1'b0;
            host_clk = 1'b0;
        end

        // ==============================================================
        // Results
        // ==============================================================

        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (flush_errors[chain] == 0 && pattern_errors[chain] == 0 &&
                flush_checked[chain] >= chain_length[chain] && pattern_checked[chain] >= 64) begin
                $display("PASS  chain %0d  length %0d  flush %0d bits  pattern %0d bits",
                         chain, chain_length[chain], flush_checked[chain], pattern_checked[chain]);
            end else begin
                failed_chains = failed_chains + 1;
                $display("FAIL  chain %0d  length %0d  flush %0d of %0d bits wrong  pattern %0d of %0d bits wrong  first at cycle %0d",
                         chain, chain_length[chain], flush_errors[chain], flush_checked[chain],
                         pattern_errors[chain], pattern_checked[chain], first_error[chain]);
            end
        end
        $display("%0d cycles of %0.1f ns, flush %0d, pattern %0d", cycles, PERIOD, flush_cycles, pattern_cycles);
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
