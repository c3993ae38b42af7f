// ------------------------------------------------------------------
// downham_dsp_tb.sv     self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module downham_dsp_tb;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    localparam real HOST_PERIOD = 19.23;
    localparam real HOST_PHASE  = 3.71;

    real  core_period = 8.547;
    logic core_clk    = 1'b0;
    logic host_clk    = 1'b0;
    logic core_rst_n  = 1'b0;
    logic host_rst_n  = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.547;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // host_clk starts at an odd phase to the core clock
    initial begin
        #(HOST_PHASE);
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    longint core_cycle = 0;
    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // ==================================================================
    // Design
    // ==================================================================

    logic        host_in_valid = 1'b0;
    logic        host_in_ready;
    logic [31:0] host_in_data  = 32'd0;
    logic        host_in_last  = 1'b0;
    logic        host_out_valid;
    logic        host_out_ready = 1'b0;
    logic [31:0] host_out_data;
    logic        host_out_last;
    logic        sram_req_valid;
    logic        sram_req_ready;
    logic        sram_req_write;
    logic [17:0] sram_req_addr;
    logic [31:0] sram_req_wdata;
    logic        sram_rsp_valid;
    logic [31:0] sram_rsp_data;
    logic        dfe_valid = 1'b0;
    logic [31:0] dfe_data  = 32'd0;
    logic [3:0]  evt_out;
    logic [7:0]  scan_out;

    downham_dsp dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .host_clk       (host_clk),
        .host_rst_n     (host_rst_n),
        .host_in_valid  (host_in_valid),
        .host_in_ready  (host_in_ready),
        .host_in_data   (host_in_data),
        .host_in_last   (host_in_last),
        .host_out_valid (host_out_valid),
        .host_out_ready (host_out_ready),
        .host_out_data  (host_out_data),
        .host_out_last  (host_out_last),
        .sram_req_valid (sram_req_valid),
        .sram_req_ready (sram_req_ready),
        .sram_req_write (sram_req_write),
        .sram_req_addr  (sram_req_addr),
        .sram_req_wdata (sram_req_wdata),
        .sram_rsp_valid (sram_rsp_valid),
        .sram_rsp_data  (sram_rsp_data),
        .dfe_valid      (dfe_valid),
        .dfe_data       (dfe_data),
        .evt_out        (evt_out),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Models and monitors
    // ==================================================================

    system_sram_model system_sram (
        .clock              (core_clk),
        .request_valid      (sram_req_valid),
        .request_ready      (sram_req_ready),
        .request_write      (sram_req_write),
        .request_address    (sram_req_addr),
        .request_write_data (sram_req_wdata),
        .response_valid     (sram_rsp_valid),
        .response_data      (sram_rsp_data)
    );

    event_monitor events (
        .clock  (core_clk),
        .events (evt_out)
    );

    // host_in takes nothing while either domain is in reset
    valid_ready_checker #(.WIDTH(33), .NAME("host_in")) host_in_checker (
        .clock            (host_clk),
        .transfer_block_n (host_rst_n),
        .far_block_n      (core_rst_n),
        .valid_low_n      (host_rst_n),
        .rise_block_n     (1'b1),
        .valid            (host_in_valid),
        .ready            (host_in_ready),
        .payload          ({host_in_last, host_in_data})
    );

    // host_out falls during a host reset, a held word outlives a core reset
    valid_ready_checker #(.WIDTH(33), .NAME("host_out")) host_out_checker (
        .clock            (host_clk),
        .transfer_block_n (host_rst_n),
        .far_block_n      (1'b1),
        .valid_low_n      (host_rst_n),
        .rise_block_n     (1'b1),
        .valid            (host_out_valid),
        .ready            (host_out_ready),
        .payload          ({host_out_last, host_out_data})
    );

    // a request offered before a core reset stays offered through it
    valid_ready_checker #(.WIDTH(51), .NAME("sram_req")) sram_req_checker (
        .clock            (core_clk),
        .transfer_block_n (1'b1),
        .far_block_n      (1'b1),
        .valid_low_n      (1'b1),
        .rise_block_n     (core_rst_n),
        .valid            (sram_req_valid),
        .ready            (sram_req_ready),
        .payload          ({sram_req_write, sram_req_addr, sram_req_wdata})
    );

    // A host reset clears the outbound port, which then reads 0 until it
    // offers a word. The reset has reached the logic by the third edge.
    int host_reset_edges      = 0;
    bit host_out_cleared      = 1'b0;
    int host_out_clear_errors = 0;
    always @(posedge host_clk) begin
        if (!host_rst_n)
            host_reset_edges <= host_reset_edges + 1;
        else
            host_reset_edges <= 0;
    end
    always @(negedge host_clk) begin
        if (host_reset_edges >= 3)
            host_out_cleared = 1'b1;
        if (host_out_valid && host_rst_n)
            host_out_cleared = 1'b0;
        if (host_out_cleared && (host_out_valid || host_out_last || host_out_data != 32'd0)) begin
            host_out_clear_errors++;
            if (host_out_clear_errors <= 5)
                $display("BENCH FAIL: %0t host_out reads valid %b last %b data %h after a host reset",
                         $realtime, host_out_valid, host_out_last, host_out_data);
        end
    end

    // other outputs known after reset
    logic outputs_checked = 1'b0;
    int   unknown_errors  = 0;
    always @(negedge core_clk) begin
        if (outputs_checked && core_rst_n && host_rst_n) begin
            if ($isunknown({evt_out, sram_req_valid, host_out_valid, host_in_ready})) begin
                unknown_errors++;
                if (unknown_errors <= 5)
                    $display("BENCH FAIL: %0t unknown value on a control output", $realtime);
            end
        end
    end

    // ==================================================================
    // Failure reporting
    // ==================================================================

    int    errors  = 0;
    bit    verbose = 1'b0;
    string test_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL: %0t %s", $realtime, message);
    endtask

    function automatic int total_errors();
        return errors + host_in_checker.errors + host_out_checker.errors + sram_req_checker.errors
             + system_sram.errors + unknown_errors + framing_errors + host_out_clear_errors;
    endfunction

    task automatic finish_run();
        int count;
        count = total_errors();
        if (count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s ended with %0d errors", test_name, count);
        $finish;
    endtask

    // Stops the run at once; the process must not go on after $finish
    task automatic fatal(input string message);
        fail(message);
        finish_run();
        forever #1000;
    endtask

    // Run watchdog in simulated time, which a test may raise
    real watchdog_ns = 1.5e6;
    initial begin
        forever begin
            #10000;
            if ($realtime > watchdog_ns)
                fatal($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        end
    end

    // ==================================================================
    // Drive and sample points
    // ==================================================================

    // Inputs change 1 ns after a rising edge. Outputs are read at the
    // falling edge, where they hold the value of the next rising edge.

    task automatic core_align();
        @(posedge core_clk);
        #1;
    endtask

    task automatic host_align();
        @(posedge host_clk);
        #1;
    endtask

    realtime last_host_edge = 0.0;
    always @(posedge host_clk)
        last_host_edge = $realtime;

    // Moves to the next host drive point unless already on one
    task automatic host_ensure_aligned();
        realtime offset;
        offset = $realtime - last_host_edge;
        if (offset < 0.999 || offset > 1.001)
            host_align();
    endtask

    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic host_wait(input int cycles);
        repeat (cycles) @(posedge host_clk);
        #1;
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    bit powered = 1'b0;

    task automatic power_on();
        host_in_valid = 1'b0;
        host_in_last  = 1'b0;
        dfe_valid     = 1'b0;
        core_rst_n    = 1'b0;
        host_rst_n    = 1'b0;
        host_wait(6);
        if (!powered)
            check_outputs_in_reset();
        powered    = 1'b1;
        host_rst_n = 1'b1;
        core_align();
        core_rst_n = 1'b1;
        wait_host_ready(200);
        outputs_checked = 1'b1;
    endtask

    // The first power-on of a run finds every output at 0 while both
    // domains are in reset, so no output register is left out of the reset.
    task automatic check_outputs_in_reset();
        if ({evt_out, sram_req_valid, sram_req_write, sram_req_addr, sram_req_wdata} !== '0)
            fail($sformatf("in power-on reset evt_out %b, sram_req valid %b write %b address %h data %h",
                           evt_out, sram_req_valid, sram_req_write, sram_req_addr, sram_req_wdata));
        if ({host_in_ready, host_out_valid, host_out_last, host_out_data} !== '0)
            fail($sformatf("in power-on reset host_in_ready %b, host_out valid %b last %b data %h",
                           host_in_ready, host_out_valid, host_out_last, host_out_data));
    endtask

    task automatic wait_host_ready(input int limit);
        int waited = 0;
        while (!host_in_ready) begin
            host_wait(1);
            waited++;
            if (waited > limit)
                fatal("host_in_ready stays low after reset");
        end
    endtask

    // A pulse of the pin alone, on a core drive point
    task automatic core_reset_pulse(input int cycles);
        core_align();
        core_rst_n = 1'b0;
        system_sram.mark_stale();
        core_wait(cycles);
        core_rst_n = 1'b1;
    endtask

    task automatic host_reset_pulse(input int cycles);
        host_align();
        host_rst_n    = 1'b0;
        host_in_valid = 1'b0;
        host_wait(cycles);
        host_rst_n = 1'b1;
    endtask

    // ==================================================================
    // Host inbound driver
    // ==================================================================

    int          host_in_taken    = 0;
    int          host_in_offered  = 0;
    int          host_gap_percent = 0;
    logic [32:0] host_in_queue [$];

    // Offers one word and returns on the drive point after the edge that
    // took it. The words go out from one driver process, which keeps every
    // call site small.
    task automatic host_put(input logic [31:0] word, input logic last);
        int ticket;
        host_in_queue.push_back({last, word});
        host_in_offered++;
        ticket = host_in_offered;
        wait (host_in_taken >= ticket);
    endtask

    initial begin
        forever begin
            logic [32:0] word;
            wait (host_in_offered > host_in_taken);
            word = host_in_queue.pop_front();
            host_ensure_aligned();
            if (host_gap_percent > 0 && $urandom_range(99) < host_gap_percent)
                host_wait(1);
            host_in_valid = 1'b1;
            host_in_data  = word[31:0];
            host_in_last  = word[32];
            forever begin
                logic taken;
                @(negedge host_clk);
                taken = host_in_ready;
                @(posedge host_clk);
                #1;
                if (taken)
                    break;
            end
            if (verbose)
                $display("%t host_in %h last %b", $realtime, word[31:0], word[32]);
            host_in_valid = 1'b0;
            host_in_last  = 1'b0;
            host_in_data  = $urandom();
            host_in_taken++;
        end
    end

    task automatic send_packet(input logic [31:0] words [$]);
        foreach (words[index])
            host_put(words[index], index == words.size() - 1);
    endtask

    // ==================================================================
    // Host outbound collector
    // ==================================================================

    logic [32:0] reply_queue [$];
    int          out_ready_percent = 100;
    int          out_ready_budget  = -1;
    int          frame_remaining   = 0;
    int          framing_errors    = 0;

    task automatic framing_fail(input string message);
        framing_errors++;
        if (framing_errors <= 5)
            $display("BENCH FAIL: %0t host_out framing: %s", $realtime, message);
    endtask

    initial begin
        forever begin
            @(posedge host_clk);
            #1;
            host_out_ready = (out_ready_budget != 0) && ($urandom_range(99) < out_ready_percent);
            @(negedge host_clk);

            // a host reset forgets a reply in progress
            if (!host_rst_n)
                frame_remaining = 0;

            if (host_out_valid && host_out_ready) begin
                reply_queue.push_back({host_out_last, host_out_data});
                if (verbose)
                    $display("%t host_out %h last %b", $realtime, host_out_data, host_out_last);
                if (out_ready_budget > 0)
                    out_ready_budget--;

                // framing, where an abort closes a reply in place of a word
                if (host_out_data == 32'hF000_0000 && host_out_last && frame_remaining > 1)
                    frame_remaining = 0;
                else if (frame_remaining == 0) begin
                    if (host_out_data[31:28] != COMMAND_REPLY || host_out_last)
                        framing_fail($sformatf("word %h last %b where a REPLY header belongs", host_out_data,
                                               host_out_last));
                    else
                        frame_remaining = host_out_data[23:16] + 1;
                end
                else begin
                    frame_remaining--;
                    if (frame_remaining == 0 && !host_out_last)
                        framing_fail("last word of a reply without host_out_last");
                    if (frame_remaining != 0 && host_out_last)
                        framing_fail("host_out_last before the end of a reply");
                end
            end
        end
    end

    // Waits a limited time for a reply word, without stopping the run
    task automatic try_reply_word(input int limit, output logic [32:0] word, output bit arrived);
        int waited = 0;
        arrived = 1'b0;
        while (reply_queue.size() == 0 && waited < limit) begin
            @(negedge host_clk);
            waited++;
        end
        if (reply_queue.size() != 0) begin
            word    = reply_queue.pop_front();
            arrived = 1'b1;
        end
    endtask

    task automatic get_reply_word(output logic [32:0] word);
        int waited = 0;
        while (reply_queue.size() == 0) begin
            @(negedge host_clk);
            waited++;
            if (waited > 20000)
                fatal("no reply word arrived");
        end
        word = reply_queue.pop_front();
    endtask

    // ==================================================================
    // Host transactions
    // ==================================================================

    localparam logic [3:0] COMMAND_WRITE = 4'h1;
    localparam logic [3:0] COMMAND_READ  = 4'h2;
    localparam logic [3:0] COMMAND_START = 4'h3;
    localparam logic [3:0] COMMAND_HALT  = 4'h4;
    localparam logic [3:0] COMMAND_REPLY = 4'h8;

    localparam logic [3:0] SPACE_PROGRAM   = 4'd0;
    localparam logic [3:0] SPACE_WIDE      = 4'd1;
    localparam logic [3:0] SPACE_X         = 4'd2;
    localparam logic [3:0] SPACE_Y         = 4'd3;
    localparam logic [3:0] SPACE_REGISTERS = 4'd4;

    localparam logic [3:0] REGISTER_STATUS          = 4'h0;
    localparam logic [3:0] REGISTER_PC              = 4'h1;
    localparam logic [3:0] REGISTER_CYCLES          = 4'h2;
    localparam logic [3:0] REGISTER_EVENTS          = 4'h3;
    localparam logic [3:0] REGISTER_DMA_SYSTEM      = 4'h4;
    localparam logic [3:0] REGISTER_DMA_LOCAL       = 4'h5;
    localparam logic [3:0] REGISTER_DMA_CONTROL     = 4'h6;
    localparam logic [3:0] REGISTER_SAMPLE_COUNT    = 4'h7;
    localparam logic [3:0] REGISTER_ACS_STEPS       = 4'h8;
    localparam logic [3:0] REGISTER_ACS_CYCLES      = 4'h9;
    localparam logic [3:0] REGISTER_STRAY_RESPONSES = 4'hA;

    localparam int STATUS_RUNNING          = 0;
    localparam int STATUS_SAMPLE_OVERFLOW  = 1;
    localparam int STATUS_PACKET_ERROR     = 3;
    localparam int STATUS_REFUSED          = 4;
    localparam int STATUS_STRAY_RESPONSE   = 5;
    localparam int STATUS_DMA_BUSY         = 6;

    function automatic logic [31:0] header(input logic [3:0] command, input logic [3:0] space,
                                           input logic [15:0] address);
        return {command, space, 8'd0, address};
    endfunction

    task automatic host_write(input logic [3:0] space, input logic [15:0] address,
                              input logic [31:0] data [$]);
        logic [31:0] words [$];
        words.push_back(header(COMMAND_WRITE, space, address));
        foreach (data[index])
            words.push_back(data[index]);
        send_packet(words);
    endtask

    task automatic send_read(input logic [3:0] space, input logic [15:0] address, input int count);
        host_put(header(COMMAND_READ, space, address), 1'b0);
        host_put(count, 1'b1);
    endtask

    // Takes one REPLY and checks its header against the request
    task automatic take_reply(input logic [3:0] space, input logic [15:0] address, input int count,
                              output logic [31:0] data [$]);
        logic [32:0] word;
        logic [31:0] expected;
        data.delete();
        get_reply_word(word);
        expected = {COMMAND_REPLY, space, 8'(count - 1), address};
        if (word[31:0] !== expected || word[32]) begin
            fail($sformatf("reply header %h (last %b), expected %h", word[31:0], word[32], expected));
            return;
        end
        for (int index = 0; index < count; index++) begin
            get_reply_word(word);
            data.push_back(word[31:0]);
            if (word[32] != (index == count - 1))
                fail($sformatf("reply word %0d of %0d has last %b", index, count, word[32]));
        end
    endtask

    // READs go through one server process for the same reason
    logic [3:0]  request_space;
    logic [15:0] request_address;
    int          request_count;
    logic [31:0] request_result [$];
    int          requests_made = 0;
    int          requests_done = 0;

    task automatic host_read(input logic [3:0] space, input logic [15:0] address, input int count,
                             output logic [31:0] data [$]);
        request_space   = space;
        request_address = address;
        request_count   = count;
        requests_made++;
        wait (requests_done == requests_made);
        data = request_result;
    endtask

    initial begin
        forever begin
            wait (requests_done != requests_made);
            send_read(request_space, request_address, request_count);
            take_reply(request_space, request_address, request_count, request_result);
            requests_done++;
        end
    end

    task automatic register_read(input logic [3:0] register_address, output logic [31:0] value);
        logic [31:0] data [$];
        host_read(SPACE_REGISTERS, 16'(register_address), 1, data);
        value = (data.size() == 1) ? data[0] : 32'hxxxx_xxxx;
    endtask

    task automatic register_write(input logic [3:0] register_address, input logic [31:0] value);
        logic [31:0] data [$];
        data.push_back(value);
        host_write(SPACE_REGISTERS, 16'(register_address), data);
    endtask

    task automatic expect_register(input logic [3:0] register_address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_read(register_address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           what, register_address, value, expected, mask));
    endtask

    // Reads any number of words in READs of at most 256
    task automatic read_block(input logic [3:0] space, input int address, input int count,
                              output logic [31:0] data [$]);
        logic [31:0] part [$];
        data.delete();
        while (count > 0) begin
            int size;
            size = (count > 256) ? 256 : count;
            host_read(space, 16'(address), size, part);
            foreach (part[index])
                data.push_back(part[index]);
            address += size;
            count   -= size;
        end
    endtask

    task automatic write_block(input logic [3:0] space, input int address, input logic [31:0] data [$]);
        int first = 0;
        while (first < data.size()) begin
            logic [31:0] part [$];
            for (int index = first; index < data.size() && index < first + 256; index++)
                part.push_back(data[index]);
            host_write(space, 16'(address + first), part);
            first += part.size();
        end
    endtask

    // Polls STATUS until RUNNING falls
    task automatic wait_halted(input int limit_cycles, output longint cycles);
        logic [31:0] status;
        longint      start;
        start = core_cycle;
        forever begin
            register_read(REGISTER_STATUS, status);
            if (!status[STATUS_RUNNING])
                break;
            if (core_cycle - start > limit_cycles)
                fatal($sformatf("core still running after %0d cycles", limit_cycles));
            core_wait(64);
        end
        cycles = core_cycle - start;
    endtask

    // ==================================================================
    // Samples
    // ==================================================================

    task automatic feed_sample(input logic [31:0] sample);
        core_align();
        dfe_valid = 1'b1;
        dfe_data  = sample;
        core_align();
        dfe_valid = 1'b0;
        dfe_data  = $urandom();
    endtask

    // ==================================================================
    // Case files
    // ==================================================================

    // Lines hold the last flag and a word (9 digits) or a word alone
    // (8 digits). Unread entries keep bit 35 set.

    localparam int MAX_WORDS = 32768;

    string       case_directory = "tests/cases";
    string       case_name;
    logic [35:0] load_words      [MAX_WORDS];
    logic [35:0] check_in_words  [MAX_WORDS];
    logic [35:0] check_out_words [MAX_WORDS];
    logic [35:0] dfe_words       [MAX_WORDS];
    logic [35:0] sram_out_words  [MAX_WORDS];
    int          load_count;
    int          check_in_count;
    int          check_out_count;
    int          dfe_count;
    int          sram_out_count;
    bit          has_sram_in;

    // Memory images: what the load writes and what the check expects
    logic [31:0] loaded_x   [int];
    logic [31:0] loaded_y   [int];
    logic [31:0] expected_x [int];
    logic [31:0] expected_y [int];

    function automatic bit file_exists(input string file);
        int handle;
        handle = $fopen(file, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic read_words(input string file, ref logic [35:0] words [MAX_WORDS], output int count);
        for (int index = 0; index < MAX_WORDS; index++)
            words[index] = 36'h8_0000_0000;
        $readmemh(file, words);
        count = 0;
        while (count < MAX_WORDS && !words[count][35])
            count++;
    endtask

    task automatic load_case(input string name);
        string base;
        case_name = name;
        base = {case_directory, "/", name};
        if (!file_exists({base, ".load.hex"}) || !file_exists({base, ".check_in.hex"})
                || !file_exists({base, ".check_out.hex"}))
            fatal($sformatf("case %s is missing from %s", name, case_directory));
        read_words({base, ".load.hex"}, load_words, load_count);
        read_words({base, ".check_in.hex"}, check_in_words, check_in_count);
        read_words({base, ".check_out.hex"}, check_out_words, check_out_count);
        dfe_count = 0;
        if (file_exists({base, ".dfe.hex"}))
            read_words({base, ".dfe.hex"}, dfe_words, dfe_count);
        sram_out_count = 0;
        if (file_exists({base, ".sram_out.hex"}))
            read_words({base, ".sram_out.hex"}, sram_out_words, sram_out_count);
        has_sram_in = file_exists({base, ".sram_in.hex"});
        system_sram.clear_memory();
        if (has_sram_in)
            system_sram.load_image({base, ".sram_in.hex"});
        if (load_count == 0 || check_in_count == 0 || check_out_count == 0)
            fatal($sformatf("case %s has an empty file", name));
        build_images();
        $display("case %s: %0d load words, %0d check words, %0d expected, %0d samples, %0d system SRAM words",
                 name, load_count, check_in_count, check_out_count, dfe_count, sram_out_count);
    endtask

    // X and Y images of the load's WRITE packets and the expected replies
    task automatic build_images();
        int index;
        loaded_x.delete();
        loaded_y.delete();
        expected_x.delete();
        expected_y.delete();

        index = 0;
        while (index < load_count) begin
            logic [31:0] word;
            int          address;
            word    = load_words[index][31:0];
            address = word[15:0];
            index++;
            if (word[31:28] == COMMAND_WRITE) begin
                while (index < load_count) begin
                    if (word[27:24] == SPACE_X)
                        loaded_x[address] = load_words[index][31:0];
                    if (word[27:24] == SPACE_Y)
                        loaded_y[address] = load_words[index][31:0];
                    address++;
                    index++;
                    if (load_words[index - 1][32])
                        break;
                end
            end
            else begin
                while (index < load_count && !load_words[index - 1][32])
                    index++;
            end
        end

        index = 0;
        while (index < check_out_count) begin
            logic [31:0] word;
            int          address;
            int          count;
            word    = check_out_words[index][31:0];
            address = word[15:0];
            count   = word[23:16] + 1;
            index++;
            for (int offset = 0; offset < count && index < check_out_count; offset++) begin
                if (word[27:24] == SPACE_X)
                    expected_x[address + offset] = check_out_words[index][31:0];
                if (word[27:24] == SPACE_Y)
                    expected_y[address + offset] = check_out_words[index][31:0];
                index++;
            end
        end
    endtask

    // Sends the load's packets, with or without its START packets
    task automatic send_load(input bit with_start, input bit only_start);
        int index = 0;
        while (index < load_count) begin
            int first;
            bit is_start;
            first    = index;
            is_start = (load_words[index][31:28] == COMMAND_START);
            while (index < load_count) begin
                index++;
                if (load_words[index - 1][32])
                    break;
            end
            if ((is_start && with_start) || (!is_start && !only_start))
                for (int word = first; word < index; word++)
                    host_put(load_words[word][31:0], load_words[word][32]);
        end
    endtask

    task automatic feed_case_samples(input int count);
        for (int index = 0; index < count; index++)
            feed_sample(dfe_words[index % dfe_count][31:0]);
    endtask

    // Sends the check READs and compares every reply word
    task automatic check_case();
        int mismatches = 0;
        int reply_start = 0;
        int reply_length = 0;
        for (int index = 0; index < check_in_count; index++)
            host_put(check_in_words[index][31:0], check_in_words[index][32]);
        for (int index = 0; index < check_out_count; index++) begin
            logic [32:0] word;
            logic [32:0] expected;
            get_reply_word(word);
            expected = check_out_words[index][32:0];
            if (index == reply_start + reply_length) begin
                reply_start  = index;
                reply_length = expected[31:28] == COMMAND_REPLY ? expected[23:16] + 2 : 1;
            end
            if (word !== expected) begin
                mismatches++;
                if (mismatches <= 10)
                    fail($sformatf("%s: reply word %0d (space %0d address %h) is %h last %b, expected %h last %b",
                                   case_name, index, check_out_words[reply_start][27:24],
                                   check_out_words[reply_start][15:0] + index - reply_start - 1,
                                   word[31:0], word[32], expected[31:0], expected[32]));
            end
        end
        if (mismatches != 0)
            fail($sformatf("%s: %0d of %0d reply words differ", case_name, mismatches, check_out_count));
        else
            $display("case %s: %0d reply words match", case_name, check_out_count);
        check_system_sram();
    endtask

    task automatic check_system_sram();
        int mismatches = 0;
        for (int address = 0; address < sram_out_count; address++) begin
            if (system_sram.memory[address] !== sram_out_words[address][31:0]) begin
                mismatches++;
                if (mismatches <= 10)
                    fail($sformatf("%s: system SRAM %h is %h, expected %h", case_name, address,
                                   system_sram.memory[address], sram_out_words[address][31:0]));
            end
        end
        if (sram_out_count != 0 && mismatches == 0)
            $display("case %s: %0d system SRAM words match", case_name, sram_out_count);
    endtask

    // Power-on, samples, load and START, leaving the case running
    task automatic run_case_started(input string name);
        load_case(name);
        power_on();
        if (dfe_count > 0)
            feed_case_samples(dfe_count);
        send_load(1'b1, 1'b0);
    endtask

    // Power-on, samples, load, START, run to HALT and check
    task automatic run_case(input string name, input int limit_cycles, output longint cycles);
        load_case(name);
        power_on();
        if (dfe_count > 0)
            feed_case_samples(dfe_count);
        send_load(1'b1, 1'b0);
        wait_halted(limit_cycles, cycles);
        $display("case %s: halted within %0d core cycles of the load", name, cycles);
        check_case();
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    task automatic test_plain(input string name, input int limit_cycles);
        longint cycles;
        run_case(name, limit_cycles, cycles);
        print_cycles();
    endtask

    task automatic print_cycles();
        logic [31:0] cycles;
        register_read(REGISTER_CYCLES, cycles);
        $display("FIGURE cycles %0d", cycles);
    endtask

    // Pulses of one event bit must last exactly one cycle
    task automatic check_pulse_widths(input int bit_index);
        int count;
        count = events.rises[bit_index].size();
        if (events.falls[bit_index].size() != count) begin
            fail($sformatf("evt_out[%0d] rose %0d times and fell %0d times", bit_index, count,
                           events.falls[bit_index].size()));
            return;
        end
        for (int index = 0; index < count; index++)
            if (events.falls[bit_index][index] - events.rises[bit_index][index] != 1)
                fail($sformatf("evt_out[%0d] pulse %0d lasts %0d cycles", bit_index, index,
                               events.falls[bit_index][index] - events.rises[bit_index][index]));
    endtask

    // ------------------------------------------------------------------
    // workload: throughput figures
    // ------------------------------------------------------------------

    // The case pulses evt_out[0] around each of 34 inner loops of 16
    // passes (128 MACs) and evt_out[1] around the ACSIN feed loop of 256
    // steps. Outside each body the spacing holds the first EVT, the LOOP
    // and the four empty cycles of the fetch restart behind the LOOP.
    localparam int FIR_LOOPS          = 34;
    localparam int FIR_LOOP_MACS      = 128;
    localparam int FIR_OVERHEAD       = 6;
    localparam int ACS_STEPS_EXPECTED = 256;
    localparam int ACS_OVERHEAD       = 6;

    task automatic test_workload();
        longint      cycles;
        longint      loop_cycles = 0;
        longint      shortest = 0;
        longint      longest  = 0;
        real         macs_per_cycle;
        real         event_cycles_per_step;
        real         register_cycles_per_step;
        int          butterflies;
        logic [31:0] steps;
        logic [31:0] acs_cycles;

        events.clear();
        run_case("workload", 100000, cycles);

        // filter
        check_pulse_widths(0);
        check_pulse_widths(1);
        if (events.rises[0].size() != 2 * FIR_LOOPS)
            fail($sformatf("evt_out[0] pulsed %0d times, expected %0d", events.rises[0].size(), 2 * FIR_LOOPS));
        else begin
            for (int loop_index = 0; loop_index < FIR_LOOPS; loop_index++) begin
                longint spacing;
                spacing = events.rises[0][2 * loop_index + 1] - events.rises[0][2 * loop_index];
                loop_cycles += spacing - FIR_OVERHEAD;
                if (loop_index == 0 || spacing < shortest)
                    shortest = spacing;
                if (loop_index == 0 || spacing > longest)
                    longest = spacing;
            end
            macs_per_cycle = real'(FIR_LOOPS * FIR_LOOP_MACS) / real'(loop_cycles);
            $display("filter inner loop: evt_out[0] pulses %0d to %0d cycles apart, %0d MACs in %0d cycles",
                     shortest, longest, FIR_LOOPS * FIR_LOOP_MACS, loop_cycles);
            $display("FIGURE fir_macs_per_cycle %0.3f", macs_per_cycle);
            if (macs_per_cycle < 2.0)
                fail($sformatf("the filter loop issues %0.3f MACs per cycle, fewer than 2", macs_per_cycle));
        end

        // decoder
        if (events.rises[1].size() != 2)
            fail($sformatf("evt_out[1] pulsed %0d times, expected 2", events.rises[1].size()));
        else begin
            event_cycles_per_step = real'(events.rises[1][1] - events.rises[1][0] - ACS_OVERHEAD)
                                  / real'(ACS_STEPS_EXPECTED);
            $display("decoder feed loop: evt_out[1] pulses %0d cycles apart, %0.3f cycles per step",
                     events.rises[1][1] - events.rises[1][0], event_cycles_per_step);
        end
        register_read(REGISTER_ACS_STEPS, steps);
        register_read(REGISTER_ACS_CYCLES, acs_cycles);
        $display("ACS_STEPS %0d, ACS_CYCLES %0d", steps, acs_cycles);
        if (steps != ACS_STEPS_EXPECTED)
            fail($sformatf("ACS_STEPS reads %0d, expected %0d", steps, ACS_STEPS_EXPECTED));
        if (steps == 0 || acs_cycles == 0)
            fail("ACS_STEPS or ACS_CYCLES reads zero");
        else begin
            register_cycles_per_step = real'(acs_cycles) / real'(steps);
            butterflies = int'(8.0 / register_cycles_per_step);
            $display("FIGURE acs_cycles_per_step %0.3f", register_cycles_per_step);
            $display("FIGURE acs_butterflies %0d", butterflies);
            if (register_cycles_per_step * butterflies > 8.0)
                fail($sformatf("the ACS takes %0.3f cycles per step with %0d butterflies", register_cycles_per_step,
                               butterflies));
            if (event_cycles_per_step > register_cycles_per_step + 0.01)
                fail($sformatf("the ACSIN feed loop takes %0.3f cycles per step", event_cycles_per_step));
        end
        print_cycles();
    endtask

    // ------------------------------------------------------------------
    // latency: load to accumulator
    // ------------------------------------------------------------------

    // The case pulses evt_out[0] and raises evt_out[1] two instructions
    // later through a MOVS to EVENTS, once from a register that is ready
    // (reference) and once from the accumulator that a load feeds in the
    // instruction between (measured). The MOVS reads its register in stage
    // B, three cycles after D3, and the load's address stage follows D3 by
    // one cycle, so the load's path from its address stage to the
    // accumulator write is the difference of the two spacings plus 3.
    localparam int MOVS_READ_OFFSET          = 3;
    localparam int LOAD_TO_ACCUMULATOR_LIMIT = 6;

    task automatic test_latency();
        longint cycles;
        longint reference_spacing;
        longint measured_spacing;
        longint latency;
        events.clear();
        test_plain("latency_hazards", 200000);
        check_pulse_widths(0);
        if (events.rises[0].size() != 2 || events.rises[1].size() != 2) begin
            fail($sformatf("expected 2 pulses on evt_out[0] and 2 rises of evt_out[1], saw %0d and %0d",
                           events.rises[0].size(), events.rises[1].size()));
            return;
        end
        reference_spacing = events.rises[1][0] - events.rises[0][0];
        measured_spacing  = events.rises[1][1] - events.rises[0][1];
        latency           = measured_spacing - reference_spacing + MOVS_READ_OFFSET;
        $display("load to accumulator: spacing %0d cycles in the reference, %0d measured, %0d cycles from address stage to accumulator",
                 reference_spacing, measured_spacing, latency);
        if (latency > LOAD_TO_ACCUMULATOR_LIMIT)
            fail($sformatf("a load reaches the accumulator in %0d cycles, more than %0d", latency,
                           LOAD_TO_ACCUMULATOR_LIMIT));
        if (measured_spacing < reference_spacing)
            fail("measured sequence is shorter than the reference");

        // every slot's write port into every register, then both ALU lanes
        run_case("register_ports", 200000, cycles);
    endtask

    // ------------------------------------------------------------------
    // loops: loop stack, then issue cycles of documented sequences
    // ------------------------------------------------------------------

    // issue_spacing frames each sequence with a pulse of evt_out[2] before
    // it and of evt_out[3] after it. The spacings follow the cycle counts of
    // the instruction set; 0 marks a sequence that is only run.
    localparam int ISSUE_SEQUENCES = 14;
    localparam int ISSUE_SPACING [ISSUE_SEQUENCES] = '{1, 8, 2, 2, 4, 6, 6, 12, 6, 7, 3, 10, 11, 0};

    // Sequences 12 and 13 hold a wide word in D3 for exactly one cycle, once
    // on its predicate and once on a bank conflict. Only the extra cycle
    // shows the hold at the ports, so each counts as reached when its
    // spacing is one more than the instructions between its pulses, counted
    // in the loaded program, take unheld.
    localparam int HELD_WIDE_SEQUENCES = 2;
    localparam int HELD_WIDE_INDEX [HELD_WIDE_SEQUENCES] = '{11, 12};

    localparam logic [31:0] EVT_PULSE_BEFORE = 32'h0080_0024;
    localparam logic [31:0] EVT_PULSE_AFTER  = 32'h0080_0028;

    function automatic int instructions_between_pulses(input int sequence_index);
        int pulses = 0;
        int count  = -1;
        int index  = 0;
        while (index < load_count) begin
            logic [31:0] header_word;
            bit          to_program;
            header_word = load_words[index][31:0];
            to_program  = header_word[31:28] == COMMAND_WRITE && header_word[27:24] == SPACE_PROGRAM;
            index++;
            while (index < load_count && !load_words[index - 1][32]) begin
                logic [31:0] word;
                word = load_words[index][31:0];
                index++;
                if (to_program && count >= 0 && word == EVT_PULSE_AFTER)
                    return count;
                if (to_program && count >= 0)
                    count++;
                if (to_program && word == EVT_PULSE_BEFORE) begin
                    if (pulses == sequence_index)
                        count = 0;
                    pulses++;
                end
            end
        end
        return -1;
    endfunction

    task automatic test_loops();
        longint cycles;
        int     held_wide;
        test_plain("loops_branches", 200000);

        events.clear();
        run_case("issue_spacing", 20000, cycles);
        check_pulse_widths(2);
        check_pulse_widths(3);
        if (events.rises[2].size() != ISSUE_SEQUENCES || events.rises[3].size() != ISSUE_SEQUENCES) begin
            fail($sformatf("issue spacing: evt_out[2] rose %0d times and evt_out[3] %0d times, expected %0d each",
                           events.rises[2].size(), events.rises[3].size(), ISSUE_SEQUENCES));
            return;
        end
        for (int index = 0; index < ISSUE_SEQUENCES; index++) begin
            longint spacing;
            spacing = events.rises[3][index] - events.rises[2][index];
            if (ISSUE_SPACING[index] != 0 && spacing != ISSUE_SPACING[index])
                fail($sformatf("issue spacing: sequence %0d takes %0d cycles, expected %0d", index + 1, spacing,
                               ISSUE_SPACING[index]));
        end

        // one-cycle holds of a wide word in D3
        held_wide = 0;
        for (int index = 0; index < HELD_WIDE_SEQUENCES; index++) begin
            int sequence_index;
            int instructions;
            sequence_index = HELD_WIDE_INDEX[index];
            instructions   = instructions_between_pulses(sequence_index);
            if (instructions < 0)
                fail($sformatf("issue spacing: sequence %0d has no pair of pulses in the load", sequence_index + 1));
            else if (events.rises[3][sequence_index] - events.rises[2][sequence_index] == instructions + 2)
                held_wide++;
        end
        if (held_wide != HELD_WIDE_SEQUENCES)
            fail($sformatf("issue spacing: %0d of %0d wide words held in D3 for exactly one cycle", held_wide,
                           HELD_WIDE_SEQUENCES));
        $display("issue spacing: %0d sequences checked, %0d wide words held in D3 for one cycle", ISSUE_SEQUENCES,
                 held_wide);

        // host reads while D1 holds a wide form
        test_host_read_hold();
    endtask

    // host_read_hold loops over two wide words that each wait five cycles in
    // D3 for the flag that the other sets, so D1 holds a wide form in every
    // cycle of the loop and is held in ten of every twelve. The READs go out
    // only inside the loop, one pass clear of either end, and every one must
    // be refused without moving a result or a cycle of the loop. The pulses
    // are 160 passes of twelve cycles and one apart, because the first pass
    // spends on the restart behind LOOP what the others spend on the flag.
    localparam int HOLD_LOOP_SPACING = 1921;
    localparam int HOLD_LOOP_MARGIN  = 12;
    localparam int HELD_READS        = 40;

    task automatic run_host_read_hold(input bit with_reads, output longint spacing, output logic [31:0] cycles);
        longint halted;
        longint sent [$];
        longint answered [$];
        int     served = 0;
        events.clear();
        run_case_started("host_read_hold");

        if (with_reads) begin
            while (events.rises[2].size() == 0)
                core_wait(1);
            core_wait(HOLD_LOOP_MARGIN);
            for (int index = 0; index < HELD_READS; index++) begin
                logic [31:0] data [$];
                logic [3:0]  space;
                space = (index % 4 == 3) ? SPACE_PROGRAM : SPACE_WIDE;
                sent.push_back(events.cycle);
                host_read(space, 16'h008, 4, data);
                answered.push_back(events.cycle);
                foreach (data[word])
                    if (data[word] !== 32'd0) begin
                        served++;
                        break;
                    end
            end
            if (served != 0)
                fail($sformatf("held loop: %0d of %0d READs answered with data while running", served, HELD_READS));
            expect_error_flag(STATUS_REFUSED, "READs inside the held loop");
        end

        wait_halted(20000, halted);
        check_case();
        register_read(REGISTER_CYCLES, cycles);
        spacing = -1;
        if (events.rises[2].size() != 1 || events.rises[3].size() != 1) begin
            fail($sformatf("held loop: evt_out[2] rose %0d times and evt_out[3] %0d times, expected once each",
                           events.rises[2].size(), events.rises[3].size()));
            return;
        end
        spacing = events.rises[3][0] - events.rises[2][0];

        // every READ inside the loop, clear of its ends
        foreach (sent[index])
            if (sent[index] < events.rises[2][0] + HOLD_LOOP_MARGIN
                    || answered[index] > events.rises[3][0] - HOLD_LOOP_MARGIN)
                fail($sformatf("held loop: READ %0d sent at cycle %0d and answered at %0d, loop from %0d to %0d",
                               index, sent[index], answered[index], events.rises[2][0], events.rises[3][0]));
        if (with_reads)
            $display("held loop: %0d READs sent and answered between cycles %0d and %0d of a loop from %0d to %0d",
                     HELD_READS, sent[0], answered[HELD_READS - 1], events.rises[2][0], events.rises[3][0]);
    endtask

    task automatic test_host_read_hold();
        longint      quiet_spacing;
        longint      read_spacing;
        logic [31:0] quiet_cycles;
        logic [31:0] read_cycles;
        run_host_read_hold(1'b0, quiet_spacing, quiet_cycles);
        run_host_read_hold(1'b1, read_spacing, read_cycles);
        $display("held loop: %0d cycles between the pulses and %0d in all without READs, %0d and %0d with them",
                 quiet_spacing, quiet_cycles, read_spacing, read_cycles);
        if (quiet_spacing != HOLD_LOOP_SPACING)
            fail($sformatf("held loop: the loop takes %0d cycles, expected %0d", quiet_spacing, HOLD_LOOP_SPACING));
        if (read_spacing != quiet_spacing || read_cycles !== quiet_cycles)
            fail($sformatf("held loop: the READs move the loop from %0d to %0d cycles and the run from %0d to %0d",
                           quiet_spacing, read_spacing, quiet_cycles, read_cycles));
    endtask

    // ------------------------------------------------------------------
    // Reset of one domain alone
    // ------------------------------------------------------------------

    function automatic logic [31:0] pattern(input logic [7:0] tag, input int index);
        return {tag, 8'h5C, 16'(index * 16'h0101 + 16'h0010)};
    endfunction

    // The rest of a cut packet is dropped by the framing, which is no
    // packet error, so PACKET_ERROR and REFUSED stay clear here.
    task automatic expect_status_reply(input bit expect_running, input bit check_running, input string what);
        logic [31:0] data [$];
        take_reply(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1, data);
        if (data.size() == 1 && check_running && data[0][STATUS_RUNNING] != expect_running)
            fail($sformatf("%s: STATUS reads %h", what, data[0]));
        if (data.size() == 1 && (data[0][STATUS_PACKET_ERROR] || data[0][STATUS_REFUSED]))
            fail($sformatf("%s: STATUS reads %h, with an error flag set", what, data[0]));
    endtask

    // A 66-word X write cut at data word 20. The words taken before the
    // reset may land, in order, and nothing from word 21 on may.
    task automatic cut_load(input bit core_side);
        localparam int LENGTH  = 66;
        localparam int CUT     = 20;
        localparam int ADDRESS = 16'h100;
        logic [31:0] old_words [$];
        logic [31:0] new_words [$];
        logic [31:0] data [$];
        string       what;
        int          landed = 0;
        bit          old_seen = 1'b0;

        what = core_side ? "core reset in a load" : "host reset in a load";
        for (int index = 0; index < LENGTH; index++) begin
            old_words.push_back(pattern(8'hA1, index));
            new_words.push_back(pattern(8'hB2, index));
        end
        write_block(SPACE_X, ADDRESS, old_words);

        host_put(header(COMMAND_WRITE, SPACE_X, 16'(ADDRESS)), 1'b0);
        for (int index = 0; index < CUT; index++)
            host_put(new_words[index], 1'b0);

        if (core_side) begin
            // word 20 is on offer when the pin falls, the rest follows
            fork
                core_reset_pulse(4);
            join_none
            for (int index = CUT; index < LENGTH; index++)
                host_put(new_words[index], index == LENGTH - 1);
            send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
            expect_status_reply(1'b0, 1'b1, what);
        end
        else begin
            // the host drops its packet and asks for STATUS on release
            host_reset_pulse(4);
            send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
            expect_status_reply(1'b0, 1'b1, what);
        end

        read_block(SPACE_X, ADDRESS, LENGTH, data);
        for (int index = 0; index < LENGTH && index < data.size(); index++) begin
            if (data[index] === new_words[index]) begin
                landed++;
                if (old_seen || index > CUT)
                    fail($sformatf("%s: word %0d landed out of order or after the cut", what, index));
            end
            else if (data[index] === old_words[index])
                old_seen = 1'b1;
            else
                fail($sformatf("%s: word %0d reads %h, neither old %h nor new %h", what, index,
                               data[index], old_words[index], new_words[index]));
        end
        $display("%s: %0d of %0d words landed before the cut", what, landed, CUT);

        // a whole load goes through afterwards
        write_block(SPACE_X, ADDRESS, new_words);
        read_block(SPACE_X, ADDRESS, LENGTH, data);
        foreach (data[index])
            if (data[index] !== new_words[index])
                fail($sformatf("%s: load after the reset, word %0d reads %h", what, index, data[index]));
    endtask

    // A 9-word read-back whose word 4 waits with host_out_ready low
    // Core reset pulses span several host cycles, so that the host side
    // has blocked its port before the pin rises. short_core_reset covers
    // the shortest legal pulse.
    int core_pulse = 20;

    task automatic cut_read(input bit core_side);
        localparam int LENGTH  = 9;
        localparam int HELD    = 4;
        localparam int ADDRESS = 16'h180;
        logic [31:0] words [$];
        logic [32:0] word;
        string       what;
        int          waited = 0;

        what = core_side ? "core reset in a read-back" : "host reset in a read-back";
        for (int index = 0; index < LENGTH; index++)
            words.push_back(pattern(8'hC3, index));
        write_block(SPACE_X, ADDRESS, words);

        // header and data words 0 to 3 go, word 4 is held
        out_ready_budget = HELD + 1;
        send_read(SPACE_X, ADDRESS, LENGTH);
        forever begin
            @(negedge host_clk);
            if (out_ready_budget == 0 && host_out_valid)
                break;
            waited++;
            if (waited > 2000)
                fatal($sformatf("%s: word %0d never offered", what, HELD));
        end
        if ({host_out_last, host_out_data} !== {1'b0, words[HELD]})
            fail($sformatf("%s: offered word %h, expected %h", what, host_out_data, words[HELD]));

        if (core_side) begin
            core_reset_pulse(core_pulse);
            send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
            host_wait(8);
            out_ready_budget = -1;
            repeat (HELD + 2)
                get_reply_word(word);
            if (word !== {1'b0, words[HELD]})
                fail($sformatf("%s: held word came out as %h last %b", what, word[31:0], word[32]));
            get_reply_word(word);
            if (word !== {1'b1, 32'hF000_0000})
                fail($sformatf("%s: word after the held one is %h last %b, expected the abort word",
                               what, word[31:0], word[32]));
        end
        else begin
            host_reset_pulse(4);
            send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
            host_wait(8);
            out_ready_budget = -1;
            repeat (HELD + 1)
                get_reply_word(word);
        end
        expect_status_reply(1'b0, 1'b1, what);
        if (reply_queue.size() != 0)
            fail($sformatf("%s: %0d stray reply words", what, reply_queue.size()));
    endtask

    // store_loop with resets at several points. After a core reset the
    // core is started again, after a host reset it must still be running.
    task automatic reset_store_loop(input bit core_side);
        int          core_points [3] = '{250, 1000, 1800};
        int          host_points [3] = '{200, 800, 1400};
        logic [31:0] data [$];
        longint      cycles;
        longint      start;
        string       what;

        what = core_side ? "core reset in store_loop" : "host reset in store_loop";
        load_case("store_loop");
        send_load(1'b0, 1'b0);
        send_load(1'b1, 1'b1);
        start = core_cycle;

        for (int point = 0; point < 3; point++) begin
            if (core_side) begin
                while (core_cycle < start + core_points[point])
                    core_wait(1);
                core_reset_pulse(core_pulse);
                send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
                expect_status_reply(1'b0, 1'b1, what);
                expect_register(REGISTER_PC, 32'h3FF, 32'd0, {what, ", PC after reset"});
                read_block(SPACE_X, 0, 1024, data);
                foreach (data[address])
                    if (data[address] !== loaded_x[address] && data[address] !== expected_x[address])
                        fail($sformatf("%s at cycle %0d: X %h reads %h, old %h, new %h", what,
                                       core_points[point], address, data[address], loaded_x[address],
                                       expected_x[address]));
                send_load(1'b1, 1'b1);
                start = core_cycle;
            end
            else begin
                while (core_cycle < start + host_points[point])
                    core_wait(1);
                host_reset_pulse(3);
                send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
                expect_status_reply(1'b1, 1'b1, what);
            end
        end

        wait_halted(20000, cycles);
        check_case();
    endtask

    // A core reset of two cycles can end before the host side has seen the
    // FIFO clear. A READ offered in the first host cycle after it is then
    // either answered, or taken before the clear and dropped whole with no
    // reply. Either way a second READ must be answered and nothing of the
    // first may come out late.
    task automatic short_core_reset();
        logic [32:0] word;
        bit          arrived;
        core_reset_pulse(2);
        send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
        try_reply_word(500, word, arrived);
        if (!arrived) begin
            $display("short core reset: the READ offered after it was dropped whole");
            send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
            get_reply_word(word);
        end
        if (word[31:0] !== header(COMMAND_REPLY, SPACE_REGISTERS, 16'(REGISTER_STATUS)) || word[32])
            fail($sformatf("short core reset: reply header %h last %b", word[31:0], word[32]));
        get_reply_word(word);
        if (!word[32])
            fail("short core reset: STATUS reply without host_out_last");
        host_wait(200);
        if (reply_queue.size() != 0)
            fail($sformatf("short core reset: %0d reply words after the STATUS reply", reply_queue.size()));
    endtask

    task automatic test_core_reset();
        watchdog_ns = 2.0e6;
        void'($value$plusargs("core_pulse=%d", core_pulse));
        power_on();
        cut_load(1'b1);
        cut_read(1'b1);
        reset_store_loop(1'b1);
        short_core_reset();
    endtask

    task automatic test_host_reset();
        power_on();
        cut_load(1'b0);
        cut_read(1'b0);
        reset_store_loop(1'b0);
    endtask

    // ------------------------------------------------------------------
    // dma: case, reset with reads outstanding, write burst, stray
    // ------------------------------------------------------------------

    function automatic logic [31:0] dma_control(input bit to_system, input int length);
        return 32'h8000_0000 | (32'(to_system) << 16) | 32'(length - 1);
    endfunction

    task automatic start_dma(input int system_address, input bit y_memory, input int local_address,
                             input bit to_system, input int length);
        logic [31:0] data [$];
        data.push_back(32'(system_address));
        data.push_back((32'(y_memory) << 10) | 32'(local_address));
        data.push_back(dma_control(to_system, length));
        host_write(SPACE_REGISTERS, 16'(REGISTER_DMA_SYSTEM), data);
    endtask

    task automatic wait_dma_idle(input string what);
        logic [31:0] status;
        int          polls = 0;
        forever begin
            register_read(REGISTER_STATUS, status);
            if (!status[STATUS_DMA_BUSY])
                break;
            polls++;
            if (polls > 200)
                fatal($sformatf("%s: DMA still busy", what));
            core_wait(32);
        end
    endtask

    // DR-5: the old reads' words must not land in the new transfer. The
    // host's own path from the reset to a new DMA start takes about as long
    // as a 30-cycle read, so the reads before the reset get a longer
    // latency here to keep them in flight while the new transfer waits.
    localparam int STALE_LATENCY = 150;

    task automatic dma_reset_outstanding();
        localparam int LENGTH = 16;
        localparam int LOCAL  = 16'h200;
        logic [31:0] data [$];
        int          waited = 0;

        for (int index = 0; index < LENGTH; index++) begin
            system_sram.memory[16'h3000 + index] = pattern(8'hD1, index);
            system_sram.memory[16'h3100 + index] = pattern(8'hE2, index);
        end
        system_sram.ready_percent = 100;
        system_sram.latency       = STALE_LATENCY;
        start_dma(16'h3000, 1'b1, LOCAL, 1'b0, LENGTH);
        while (system_sram.outstanding() < 4) begin
            core_wait(1);
            waited++;
            if (waited > 2000)
                fatal("DMA never had 4 reads outstanding");
        end

        core_reset_pulse(core_pulse);
        system_sram.latency     = 30;
        system_sram.check_stale = 1'b1;
        start_dma(16'h3100, 1'b1, LOCAL, 1'b0, LENGTH);
        $display("core reset with 4 reads outstanding: new transfer sent, %0d old reads still unanswered",
                 system_sram.stale_outstanding());
        if (system_sram.stale_outstanding() == 0)
            fail("the new DMA started only after every old read was answered, so the case proves nothing");
        wait_dma_idle("DMA after a core reset");
        system_sram.check_stale = 1'b0;
        $display("DMA after a core reset: %0d reads and %0d responses in all, last stale response at cycle %0d, last request at cycle %0d",
                 system_sram.reads_taken, system_sram.responses_sent, system_sram.last_stale_cycle,
                 system_sram.last_request_cycle);

        read_block(SPACE_Y, LOCAL, LENGTH, data);
        foreach (data[index])
            if (data[index] !== pattern(8'hE2, index))
                fail($sformatf("DMA after a core reset: Y %h reads %h, expected %h", LOCAL + index,
                               data[index], pattern(8'hE2, index)));
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd0, "stale responses counted as strays");
    endtask

    // DR-9: a write burst cut by a core reset leaves each word old or new
    task automatic dma_reset_write_burst();
        localparam int LENGTH = 64;
        localparam int SYSTEM = 18'h4000;
        localparam int LOCAL  = 16'h340;
        logic [31:0] words [$];
        int          landed = 0;
        int          waited = 0;
        int          first_write;

        for (int index = -16; index < LENGTH + 16; index++)
            system_sram.memory[SYSTEM + index] = pattern(8'h77, index + 16);
        for (int index = 0; index < LENGTH; index++)
            words.push_back(pattern(8'h88, index));
        write_block(SPACE_X, LOCAL, words);

        system_sram.ready_percent = 60;
        first_write = system_sram.writes_taken;
        start_dma(SYSTEM, 1'b0, LOCAL, 1'b1, LENGTH);
        while (system_sram.writes_taken < first_write + 20) begin
            core_wait(1);
            waited++;
            if (waited > 4000)
                fatal("DMA write burst never started");
        end
        core_reset_pulse(3);
        core_wait(40);

        for (int index = -16; index < LENGTH + 16; index++) begin
            logic [31:0] value;
            value = system_sram.memory[SYSTEM + index];
            if (index >= 0 && index < LENGTH && value === pattern(8'h88, index))
                landed++;
            else if (value !== pattern(8'h77, index + 16))
                fail($sformatf("core reset in a DMA write burst: system SRAM %h reads %h", SYSTEM + index, value));
        end
        $display("core reset in a DMA write burst: %0d of %0d words written", landed, LENGTH);

        // the next burst completes
        start_dma(SYSTEM, 1'b0, LOCAL, 1'b1, LENGTH);
        wait_dma_idle("DMA write after a core reset");
        for (int index = 0; index < LENGTH; index++)
            if (system_sram.memory[SYSTEM + index] !== pattern(8'h88, index))
                fail($sformatf("DMA write after a core reset: system SRAM %h reads %h", SYSTEM + index,
                               system_sram.memory[SYSTEM + index]));
        system_sram.ready_percent = 100;
    endtask

    task automatic dma_stray_response();
        logic [31:0] data [$];
        logic [31:0] words [$];
        int          waited = 0;
        int          first_write;
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE, 32'd0, "stray flag before injection");
        system_sram.inject_stray = 1'b1;
        while (system_sram.strays_sent == 0) begin
            core_wait(1);
            waited++;
            if (waited > 2000)
                fatal("stray response never sent");
        end
        core_wait(4);
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd1, "stray response count");
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE, 32'h1 << STATUS_STRAY_RESPONSE,
                        "stray flag");
        register_write(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE);
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd0, "stray count after clear");
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE, 32'd0, "stray flag after clear");

        // a stray that comes in the middle of a write transfer is dropped too
        for (int index = 0; index < 32; index++)
            words.push_back(pattern(8'hF4, index));
        write_block(SPACE_X, 16'h2C0, words);
        first_write = system_sram.writes_taken;
        system_sram.ready_percent = 50;
        start_dma(16'h3300, 1'b0, 16'h2C0, 1'b1, 32);
        waited = 0;
        while (system_sram.writes_taken < first_write + 4) begin
            core_wait(1);
            waited++;
            if (waited > 2000)
                fatal("DMA write with a stray response never started");
        end
        system_sram.inject_stray = 1'b1;
        wait_dma_idle("DMA write with a stray response");
        system_sram.ready_percent = 100;
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd1, "stray response during a write transfer");
        register_write(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE);
        for (int index = 0; index < 32; index++)
            if (system_sram.memory[16'h3300 + index] !== words[index])
                fail($sformatf("DMA write with a stray response: system SRAM %h reads %h, expected %h",
                               16'h3300 + index, system_sram.memory[16'h3300 + index], words[index]));

        // the dropped responses leave no read counted, so a read transfer goes through
        for (int index = 0; index < 8; index++)
            system_sram.memory[16'h3200 + index] = pattern(8'hF3, index);
        start_dma(16'h3200, 1'b1, 16'h2C0, 1'b0, 8);
        wait_dma_idle("DMA read after a stray response");
        read_block(SPACE_Y, 16'h2C0, 8, data);
        foreach (data[index])
            if (data[index] !== pattern(8'hF3, index))
                fail($sformatf("DMA read after a stray response: Y %h reads %h, expected %h", 16'h2C0 + index,
                               data[index], pattern(8'hF3, index)));
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd0, "stray count after a read transfer");
    endtask

    // Power-on clears the outstanding count, so the answers to reads from
    // before it are strays
    task automatic dma_power_on_outstanding();
        localparam int LENGTH = 16;
        int waited = 0;
        system_sram.ready_percent = 100;
        system_sram.latency       = STALE_LATENCY;
        start_dma(16'h3000, 1'b1, 16'h200, 1'b0, LENGTH);
        while (system_sram.outstanding() < 4) begin
            core_wait(1);
            waited++;
            if (waited > 2000)
                fatal("DMA never had 4 reads outstanding before power-on");
        end
        power_on();
        system_sram.latency = 30;
        while (system_sram.outstanding() > 0)
            core_wait(1);
        core_wait(4);
        expect_register(REGISTER_STRAY_RESPONSES, 32'hFF, 32'd4, "answers to reads from before power-on");
        register_write(REGISTER_STATUS, 32'h1 << STATUS_STRAY_RESPONSE);
    endtask

    task automatic test_dma();
        system_sram.ready_percent = 70;
        test_plain("dma", 200000);
        dma_reset_outstanding();
        dma_reset_write_burst();
        dma_stray_response();
        dma_power_on_outstanding();
    endtask

    // ------------------------------------------------------------------
    // conflicts: host traffic on the data memories while the core runs
    // ------------------------------------------------------------------

    localparam int SPARE_LENGTH = 64;

    // The highest block of X and Y that the case neither loads nor checks
    function automatic int spare_block();
        for (int base = 1024 - SPARE_LENGTH; base >= 0; base -= SPARE_LENGTH) begin
            bit used = 1'b0;
            for (int address = base; address < base + SPARE_LENGTH; address++)
                if (loaded_x.exists(address) || loaded_y.exists(address) || expected_x.exists(address)
                        || expected_y.exists(address))
                    used = 1'b1;
            if (!used)
                return base;
        end
        return -1;
    endfunction

    task automatic test_conflicts();
        logic [31:0] status;
        logic [31:0] data [$];
        logic [31:0] words [$];
        longint      start;
        int          rounds = 0;
        int          spare_address;

        load_case("address_alu");
        spare_address = spare_block();
        if (spare_address < 0)
            fatal("address_alu leaves no block of X and Y free for host traffic");
        power_on();
        send_load(1'b1, 1'b0);
        start = core_cycle;

        // writes and reads to words the program leaves alone, and reads of
        // its input words, until it halts
        forever begin
            words.delete();
            for (int index = 0; index < SPARE_LENGTH; index++)
                words.push_back(pattern(8'(rounds), index));
            host_write(rounds % 2 ? SPACE_Y : SPACE_X, spare_address, words);
            host_read(rounds % 2 ? SPACE_Y : SPACE_X, spare_address, SPARE_LENGTH, data);
            foreach (data[index])
                if (data[index] !== words[index])
                    fail($sformatf("host word %h in round %0d reads %h, expected %h", spare_address + index,
                                   rounds, data[index], words[index]));
            foreach (loaded_x[address])
                if (!expected_x.exists(address)) begin
                    host_read(SPACE_X, 16'(address), 1, data);
                    if (data.size() == 1 && data[0] !== loaded_x[address])
                        fail($sformatf("input word X %h reads %h while running, loaded %h", address,
                                       data[0], loaded_x[address]));
                    break;
                end
            rounds++;
            register_read(REGISTER_STATUS, status);
            if (!status[STATUS_RUNNING])
                break;
            if (core_cycle - start > 200000)
                fatal("address_alu still running");
        end
        $display("conflicts: %0d rounds of host traffic in %0d core cycles of the run", rounds, core_cycle - start);
        check_case();
        print_cycles();
    endtask

    // ------------------------------------------------------------------
    // packets: every command, space and error
    // ------------------------------------------------------------------

    // LOOP 100 over LOOP 1000 over a NOP, then HALT: runs until halted.
    // The second copy sits in the upper program bank.
    logic [31:0] spin_program [5] = '{32'h0041_9003, 32'h004F_A002, 32'h0000_0000, 32'h0000_0000,
                                       32'h0010_0000};
    logic [31:0] upper_spin_program [5] = '{32'h0041_9203, 32'h004F_A202, 32'h0000_0000, 32'h0000_0000,
                                             32'h0010_0000};
    localparam int UPPER_PROGRAM = 16'h200;

    // RUNNING with the flags that a well-formed START or HALT leaves clear
    localparam logic [31:0] RUN_AND_ERRORS = (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_PACKET_ERROR)
                                           | (32'h1 << STATUS_REFUSED);

    task automatic expect_error_flag(input int flag_bit, input string what);
        expect_register(REGISTER_STATUS, 32'h1 << flag_bit, 32'h1 << flag_bit, what);
        register_write(REGISTER_STATUS, 32'h1 << flag_bit);
        expect_register(REGISTER_STATUS, 32'h1 << flag_bit, 32'd0, {what, ", after clear"});
    endtask

    task automatic expect_words(input logic [3:0] space, input int address, input logic [31:0] expected [$],
                                input string what);
        logic [31:0] data [$];
        read_block(space, address, expected.size(), data);
        foreach (expected[index])
            if (data[index] !== expected[index])
                fail($sformatf("%s: space %0d word %h reads %h, expected %h", what, space, address + index,
                               data[index], expected[index]));
    endtask

    task automatic test_packets();
        logic [31:0] words [$];
        logic [31:0] data [$];
        logic [31:0] wide_old [$];
        logic [31:0] value;
        logic [31:0] second;

        power_on();
        host_gap_percent  = 20;
        out_ready_percent = 70;

        // registers after power-on
        expect_register(REGISTER_STATUS, 32'hFFF, 32'd0, "STATUS after power-on");
        host_read(SPACE_REGISTERS, 16'h0, 16, data);
        for (int index = 16'hB; index < 16; index++)
            if (data[index] !== 32'd0)
                fail($sformatf("register %h reads %h", index, data[index]));

        // 256-word WRITE and READ, X and Y
        for (int index = 0; index < 256; index++)
            words.push_back(pattern(8'h31, index));
        host_write(SPACE_X, 16'h000, words);
        expect_words(SPACE_X, 16'h000, words, "256-word X write");
        words.delete();
        for (int index = 0; index < 256; index++)
            words.push_back(pattern(8'h32, index));
        host_write(SPACE_Y, 16'h100, words);
        expect_words(SPACE_Y, 16'h100, words, "256-word Y write");

        // 257 words: the last is dropped with PACKET_ERROR
        words.delete();
        words.push_back(32'h0BAD_0300);
        host_write(SPACE_X, 16'h300, words);
        words.delete();
        for (int index = 0; index < 257; index++)
            words.push_back(pattern(8'h33, index));
        host_write(SPACE_X, 16'h200, words);
        words.delete();
        for (int index = 0; index < 256; index++)
            words.push_back(pattern(8'h33, index));
        words.push_back(32'h0BAD_0300);
        expect_words(SPACE_X, 16'h200, words, "257-word write");
        expect_error_flag(STATUS_PACKET_ERROR, "257-word write");

        // program and wide table while halted
        words.delete();
        foreach (spin_program[index])
            words.push_back(spin_program[index]);
        host_write(SPACE_PROGRAM, 16'h000, words);
        expect_words(SPACE_PROGRAM, 16'h000, words, "program write");

        for (int index = 0; index < 16; index++)
            wide_old.push_back(pattern(8'h41, index));
        host_write(SPACE_WIDE, 16'h010, wide_old);
        expect_words(SPACE_WIDE, 16'h010, wide_old, "wide-table pair write");

        // an even word without its odd partner is dropped
        words.delete();
        words.push_back(pattern(8'h42, 0));
        host_write(SPACE_WIDE, 16'h014, words);
        words.delete();
        for (int index = 0; index < 3; index++)
            words.push_back(pattern(8'h43, index));
        host_write(SPACE_WIDE, 16'h018, words);
        words.delete();
        foreach (wide_old[index])
            words.push_back(wide_old[index]);
        words[8] = pattern(8'h43, 0);
        words[9] = pattern(8'h43, 1);
        expect_words(SPACE_WIDE, 16'h010, words, "wide-table write without a partner");

        // a WRITE header alone writes nothing
        host_put(header(COMMAND_WRITE, SPACE_X, 16'h300), 1'b1);
        words.delete();
        words.push_back(32'h0BAD_0300);
        expect_words(SPACE_X, 16'h300, words, "WRITE header alone");

        // unknown command with data and alone, unknown space, READ without count
        host_put(header(4'h5, SPACE_X, 16'h300), 1'b0);
        host_put(32'h1234_5678, 1'b0);
        host_put(32'h1234_5678, 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "unknown command");
        host_put(header(4'h6, SPACE_X, 16'h300), 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "unknown command alone");
        host_put(header(COMMAND_WRITE, 4'd7, 16'h300), 1'b0);
        host_put(32'h1234_5678, 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "unknown space in a WRITE");
        host_put(header(COMMAND_READ, 4'd9, 16'h000), 1'b0);
        host_put(32'd4, 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "unknown space in a READ");
        host_put(header(COMMAND_READ, SPACE_X, 16'h300), 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "READ without a count");
        expect_words(SPACE_X, 16'h300, words, "discarded packets");

        // START, and START again while running
        host_put(header(COMMAND_START, 4'd0, 16'h000), 1'b1);
        expect_register(REGISTER_STATUS, RUN_AND_ERRORS, 32'h1 << STATUS_RUNNING, "START");
        register_read(REGISTER_CYCLES, value);
        register_read(REGISTER_CYCLES, second);
        if (second <= value)
            fail($sformatf("CYCLES does not advance while running: %0d then %0d", value, second));
        host_put(header(COMMAND_START, 4'd0, 16'h000), 1'b1);
        expect_error_flag(STATUS_PACKET_ERROR, "START while running");

        // program and wide-table access while running is refused
        words.delete();
        words.push_back(32'h0010_0000);
        host_write(SPACE_PROGRAM, 16'h002, words);
        expect_error_flag(STATUS_REFUSED, "program write while running");
        host_write(SPACE_WIDE, 16'h010, words);
        expect_error_flag(STATUS_REFUSED, "wide-table write while running");
        // a refused read is answered with words of zero
        host_read(SPACE_PROGRAM, 16'h000, 4, data);
        foreach (data[index])
            if (data[index] !== 32'd0)
                fail($sformatf("program READ while running: word %0d reads %h", index, data[index]));
        expect_error_flag(STATUS_REFUSED, "program read while running");

        // data memories and registers stay open while running
        words.delete();
        for (int index = 0; index < 8; index++)
            words.push_back(pattern(8'h51, index));
        host_write(SPACE_Y, 16'h3F8, words);
        expect_words(SPACE_Y, 16'h3F8, words, "Y write while running");
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, "still running");

        // HALT
        host_put(header(COMMAND_HALT, 4'd0, 16'h000), 1'b1);
        expect_register(REGISTER_STATUS, RUN_AND_ERRORS, 32'd0, "HALT");
        register_read(REGISTER_CYCLES, value);
        core_wait(50);
        register_read(REGISTER_CYCLES, second);
        if (second != value)
            fail($sformatf("CYCLES moves while halted: %0d then %0d", value, second));
        register_read(REGISTER_PC, value);
        if (value > 32'd5)
            fail($sformatf("PC after HALT reads %h", value));
        words.delete();
        foreach (spin_program[index])
            words.push_back(spin_program[index]);
        expect_words(SPACE_PROGRAM, 16'h000, words, "program after refused writes");
        expect_words(SPACE_WIDE, 16'h010, wide_old[0:7], "wide table after refused writes");

        // a program in the upper bank
        words.delete();
        foreach (upper_spin_program[index])
            words.push_back(upper_spin_program[index]);
        host_write(SPACE_PROGRAM, 16'(UPPER_PROGRAM), words);
        expect_words(SPACE_PROGRAM, UPPER_PROGRAM, words, "upper program bank write");
        host_put(header(COMMAND_START, 4'd0, 16'(UPPER_PROGRAM)), 1'b1);
        expect_register(REGISTER_STATUS, RUN_AND_ERRORS, 32'h1 << STATUS_RUNNING, "START in the upper bank");
        core_wait(200);
        register_read(REGISTER_PC, value);
        if (value < UPPER_PROGRAM || value > UPPER_PROGRAM + 4)
            fail($sformatf("PC reads %h while the upper bank program runs", value));
        host_put(header(COMMAND_HALT, 4'd0, 16'h000), 1'b1);
        expect_register(REGISTER_STATUS, RUN_AND_ERRORS, 32'd0, "HALT in the upper bank");

        // writable registers
        register_write(REGISTER_EVENTS, 32'h5);
        expect_register(REGISTER_EVENTS, 32'hF, 32'h5, "EVENTS write");
        core_wait(4);
        if (evt_out !== 4'h5)
            fail($sformatf("evt_out is %b after EVENTS = 5", evt_out));
        register_write(REGISTER_EVENTS, 32'h0);
        expect_register(REGISTER_EVENTS, 32'hF, 32'h0, "EVENTS clear");
        core_wait(4);
        if (evt_out !== 4'h0)
            fail($sformatf("evt_out is %b after EVENTS = 0", evt_out));
        register_write(REGISTER_DMA_SYSTEM, 32'h0002_ABCD);
        register_write(REGISTER_DMA_LOCAL, 32'h0000_05A5);
        expect_register(REGISTER_DMA_SYSTEM, 32'h0003_FFFF, 32'h0002_ABCD, "DMA_SYSTEM_ADDRESS");
        expect_register(REGISTER_DMA_LOCAL, 32'h0000_07FF, 32'h0000_05A5, "DMA_LOCAL_ADDRESS");
        expect_register(REGISTER_DMA_CONTROL, 32'h8000_0000, 32'd0, "DMA_CONTROL idle");

        // read-only registers ignore writes
        register_read(REGISTER_PC, value);
        register_write(REGISTER_PC, value ^ 32'h155);
        expect_register(REGISTER_PC, 32'h3FF, value, "PC write");
        register_write(REGISTER_SAMPLE_COUNT, 32'h9);
        expect_register(REGISTER_SAMPLE_COUNT, 32'hFFFF_FFFF, 32'd0, "SAMPLE_COUNT write");
        register_write(REGISTER_CYCLES, 32'h8000_0003);
        register_write(4'hC, 32'hFFFF_FFFF);
        expect_register(4'hC, 32'hFFFF_FFFF, 32'd0, "unused register");
        register_write(REGISTER_STATUS, 32'hFFF);

        // none of those writes reached the DMA registers
        expect_register(REGISTER_DMA_SYSTEM, 32'h0003_FFFF, 32'h0002_ABCD, "DMA_SYSTEM_ADDRESS at the end");
        expect_register(REGISTER_DMA_LOCAL, 32'h0000_07FF, 32'h0000_05A5, "DMA_LOCAL_ADDRESS at the end");
        expect_register(REGISTER_STATUS, 32'hFFE, 32'd0, "STATUS at the end");
    endtask

    // ------------------------------------------------------------------
    // samples_events: samples in reset, overflow, event bits
    // ------------------------------------------------------------------

    task automatic test_samples_events();
        longint cycles;
        load_case("samples_events");
        power_on();

        // samples during a core reset are not stored
        core_align();
        core_rst_n = 1'b0;
        core_wait(2);
        for (int index = 0; index < 3; index++)
            feed_sample(32'h0BAD_0000 + index);
        core_rst_n = 1'b1;
        core_wait(40);
        expect_register(REGISTER_SAMPLE_COUNT, 32'h1F, 32'd0, "samples fed during a core reset");
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_SAMPLE_OVERFLOW, 32'd0, "overflow after reset");

        // A sample in every cycle from before the pin falls up to the edge on
        // which the reset leaves the core, the second after the pin rises.
        // The reset clears the earlier ones and drops the rest.
        core_align();
        dfe_valid = 1'b1;
        for (int index = 0; index < 24; index++) begin
            dfe_data = 32'h0BAD_0100 + index;
            if (index == 4)
                core_rst_n = 1'b0;
            if (index == 22)
                core_rst_n = 1'b1;
            core_align();
        end
        dfe_valid = 1'b0;
        dfe_data  = $urandom();
        core_wait(40);
        expect_register(REGISTER_SAMPLE_COUNT, 32'h1F, 32'd0, "samples up to the end of a core reset");
        expect_register(REGISTER_STATUS, 32'h1 << STATUS_SAMPLE_OVERFLOW, 32'd0, "overflow after a streamed reset");

        // 17 samples: the last is dropped and flags an overflow
        feed_case_samples(16);
        feed_sample(32'h0BAD_0017);
        expect_register(REGISTER_SAMPLE_COUNT, 32'h1F, 32'd16, "17 samples fed");
        expect_error_flag(STATUS_SAMPLE_OVERFLOW, "17 samples fed");

        events.clear();
        send_load(1'b1, 1'b0);
        wait_halted(200000, cycles);
        check_case();
        print_cycles();
        check_pulse_widths(2);
    endtask

    // ------------------------------------------------------------------
    // store_loop under backpressure on both host ports
    // ------------------------------------------------------------------

    task automatic test_backpressure();
        host_gap_percent  = 40;
        out_ready_percent = 35;
        test_plain("store_loop", 200000);
    endtask

    // ------------------------------------------------------------------
    // status_order: LOOP_OVERFLOW in program order, START and HALT spaces
    // ------------------------------------------------------------------

    // BR to itself, which runs until a HALT. PC reads up to five past it,
    // because fetch runs on for four words while the BR reaches D3.
    localparam logic [31:0] SPIN_BRANCH  = 32'h0020_02BC;
    localparam int          SPIN_ADDRESS = 700;
    localparam int          SPIN_FETCH   = 5;

    // One-word START or HALT, then RUNNING and PACKET_ERROR as expected
    task automatic send_control(input logic [31:0] word, input bit running, input bit error, input string what);
        host_put(word, 1'b1);
        expect_register(REGISTER_STATUS, RUN_AND_ERRORS,
                        (32'(running) << STATUS_RUNNING) | (32'(error) << STATUS_PACKET_ERROR), what);
        if (error)
            register_write(REGISTER_STATUS, 32'h1 << STATUS_PACKET_ERROR);
    endtask

    task automatic expect_spin(input bit running, input string what);
        logic [31:0] pc;
        logic [31:0] first;
        logic [31:0] second;
        register_read(REGISTER_PC, pc);
        if (pc < SPIN_ADDRESS || pc > SPIN_ADDRESS + SPIN_FETCH)
            fail($sformatf("%s: PC reads %h, the spin loop is at %h", what, pc, SPIN_ADDRESS));
        register_read(REGISTER_CYCLES, first);
        core_wait(50);
        register_read(REGISTER_CYCLES, second);
        if ((second != first) != running)
            fail($sformatf("%s: CYCLES reads %0d, then %0d 50 cycles later", what, first, second));
    endtask

    task automatic test_status_order();
        longint      cycles;
        logic [31:0] words [$];

        run_case("status_order", 20000, cycles);

        // the core halted with PC 0 after power-on
        power_on();
        words.push_back(SPIN_BRANCH);
        host_write(SPACE_PROGRAM, 16'(SPIN_ADDRESS), words);
        expect_register(REGISTER_PC, 32'h3FF, 32'd0, "PC after power-on");

        // START of an unknown space is discarded
        send_control(header(COMMAND_START, 4'd15, 16'(SPIN_ADDRESS)), 1'b0, 1'b1, "START of space 15");
        send_control(header(COMMAND_START, 4'd5, 16'(SPIN_ADDRESS)), 1'b0, 1'b1, "START of space 5");
        expect_register(REGISTER_PC, 32'h3FF, 32'd0, "PC after a START of an unknown space");
        send_control(header(COMMAND_START, SPACE_PROGRAM, 16'(SPIN_ADDRESS)), 1'b1, 1'b0, "START of space 0");
        expect_spin(1'b1, "START of space 0");

        // HALT of an unknown space is discarded
        send_control(header(COMMAND_HALT, 4'd9, 16'h000), 1'b1, 1'b1, "HALT of space 9");
        expect_spin(1'b1, "HALT of space 9");
        send_control(header(COMMAND_HALT, 4'd5, 16'h000), 1'b1, 1'b1, "HALT of space 5");
        expect_spin(1'b1, "HALT of space 5");
        send_control(header(COMMAND_HALT, SPACE_REGISTERS, 16'h000), 1'b0, 1'b0, "HALT of space 4");
        expect_spin(1'b0, "HALT of space 4");
        expect_register(REGISTER_STATUS, 32'hFFE, 32'd0, "STATUS at the end");
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    // Each run has a process of its own, which keeps every process small
    // enough to compile quickly.

    bit started = 1'b0;

    initial begin
        int seed;
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("cases=%s", case_directory));
        verbose = $test$plusargs("verbose");
        system_sram.verbose = verbose;
        if (!(test_name inside {"workload", "latency", "core_reset", "host_reset", "dma", "conflicts", "loops", "packets", "equalizer", "acs_saturation", "samples_events", "store_loop", "status_order"}))
            fatal($sformatf("unknown test %s", test_name));
        started = 1'b1;
    end

    initial begin
        wait (started);
        if (test_name == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "latency") begin
            test_latency();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "core_reset") begin
            test_core_reset();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "host_reset") begin
            test_host_reset();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "dma") begin
            test_dma();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "conflicts") begin
            test_conflicts();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "loops") begin
            test_loops();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "packets") begin
            test_packets();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "equalizer") begin
            test_plain("equalizer", 200000);
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "acs_saturation") begin
            test_plain("acs_saturation", 200000);
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "samples_events") begin
            test_samples_events();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "store_loop") begin
            test_backpressure();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "status_order") begin
            test_status_order();
            finish_run();
        end
    end

endmodule
