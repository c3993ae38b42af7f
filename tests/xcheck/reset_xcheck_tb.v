// ------------------------------------------------------------------
// reset_xcheck_tb.v     unknown control outputs after power-on reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ==================================================================
    // Clocks
    // ==================================================================

    localparam real CORE_PERIOD = 8.547;
    localparam real HOST_PERIOD = 19.23;
    localparam real HOST_PHASE  = 3.71;

    localparam RESET_CYCLES = 4;
    localparam RUN_CYCLES   = 200;

    reg core_clk = 1'b0;
    reg host_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // host_clk starts at an odd phase to core_clk
    initial begin
        #(HOST_PHASE);
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    // ==================================================================
    // Design
    // ==================================================================

    reg         core_rst_n;
    reg         host_rst_n;
    reg         host_in_valid;
    reg  [31:0] host_in_data;
    reg         host_in_last;
    reg         host_out_ready;
    reg         sram_req_ready;
    reg         sram_rsp_valid;
    reg  [31:0] sram_rsp_data;
    reg         dfe_valid;
    reg  [31:0] dfe_data;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;

    wire        host_in_ready;
    wire        host_out_valid;
    wire [31:0] host_out_data;
    wire        host_out_last;
    wire        sram_req_valid;
    wire        sram_req_write;
    wire [17:0] sram_req_addr;
    wire [31:0] sram_req_wdata;
    wire [3:0]  evt_out;
    wire [7:0]  scan_out;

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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Unknown samples after release
    // ==================================================================

    // Each control output is sampled at every rising edge of its own
    // clock from the release of the reset pins on. scan_out has no
    // clock of its own in the functional mode and is sampled on core_clk.
    reg     released = 1'b0;
    integer core_cycles = 0;
    integer host_cycles = 0;

    integer unknown_host_in_ready  = 0;
    integer unknown_host_out_valid = 0;
    integer unknown_host_out_last  = 0;
    integer unknown_sram_req_valid = 0;
    integer unknown_sram_req_write = 0;
    integer unknown_evt_out        = 0;
    integer unknown_scan_out       = 0;

    always @(posedge host_clk) begin
        if (released) begin
            host_cycles = host_cycles + 1;
            if (^host_in_ready === 1'bx)
                unknown_host_in_ready = unknown_host_in_ready + 1;
            if (^host_out_valid === 1'bx)
                unknown_host_out_valid = unknown_host_out_valid + 1;
            if (^host_out_last === 1'bx)
                unknown_host_out_last = unknown_host_out_last + 1;
        end
    end

    always @(posedge core_clk) begin
        if (released) begin
            core_cycles = core_cycles + 1;
            if (^sram_req_valid === 1'bx)
                unknown_sram_req_valid = unknown_sram_req_valid + 1;
            if (^sram_req_write === 1'bx)
                unknown_sram_req_write = unknown_sram_req_write + 1;
            if (^evt_out === 1'bx)
                unknown_evt_out = unknown_evt_out + 1;
            if (^scan_out === 1'bx)
                unknown_scan_out = unknown_scan_out + 1;
        end
    end

    // ==================================================================
    // Report
    // ==================================================================

    integer failures = 0;

    // A control output passes when it is known at the end and was known
    // at every sampled edge after release.
    task check_control;
        input [8*16-1:0] name;
        input [7:0]      value;
        input integer    width;
        input integer    unknown_edges;
        input integer    edges;
        input [8*8-1:0]  clock_name;
        reg              known;
        reg   [8*8-1:0]  text;
        integer          bit_index;
        begin
            known = 1'b1;
            text  = "";
            for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                case (value[bit_index])
                    1'b0:    text = {text[8*7-1:0], "0"};
                    1'b1:    text = {text[8*7-1:0], "1"};
                    1'bz:    text = {text[8*7-1:0], "z"};
                    default: text = {text[8*7-1:0], "x"};
                endcase
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    known = 1'b0;
            end
            if (known && unknown_edges == 0) begin
                $display("PASS  %-16s %8s   unknown at %0d of %0d %0s edges",
                         name, text, unknown_edges, edges, clock_name);
            end else begin
                $display("FAIL  %-16s %8s   unknown at %0d of %0d %0s edges",
                         name, text, unknown_edges, edges, clock_name);
                failures = failures + 1;
            end
        end
    endtask

    task report_data;
        input [8*16-1:0] name;
        input [31:0]     value;
        input integer    width;
        integer          unknown_bits;
        integer          bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz)
                    unknown_bits = unknown_bits + 1;
            $display("NOTE  %-16s %2d of %2d bits unknown", name, unknown_bits, width);
        end
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        // Power-on: both resets low together, every other input unknown
        // or floating except the mode pins.
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = 8'bz;
        host_in_valid  = 1'bx;
        host_in_data   = 32'bx;
        host_in_last   = 1'bx;
        host_out_ready = 1'bx;
        sram_req_ready = 1'bx;
        sram_rsp_valid = 1'bx;
        sram_rsp_data  = 32'bx;
        dfe_valid      = 1'bx;
        dfe_data       = 32'bx;
`ifdef XCHECK_NO_RESET
        // Bad case: the reset pins never fall, so nothing is cleared
        core_rst_n     = 1'b1;
        host_rst_n     = 1'b1;
`else
        core_rst_n     = 1'b0;
        host_rst_n     = 1'b0;
`endif

        // hold reset, then release both pins between clock edges
        repeat (RESET_CYCLES)
            @(posedge host_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n     = 1'b1;
        host_rst_n     = 1'b1;

        // idle inputs, data left unknown behind low valids
        host_in_valid  = 1'b0;
        host_in_last   = 1'b0;
        host_out_ready = 1'b1;
        sram_req_ready = 1'b1;
        sram_rsp_valid = 1'b0;
        dfe_valid      = 1'b0;
        released       = 1'b1;

        // at least RUN_CYCLES edges of each clock
        wait (core_cycles >= RUN_CYCLES && host_cycles >= RUN_CYCLES);
        @(negedge core_clk);

        check_control("host_in_ready",  {7'd0, host_in_ready},  1, unknown_host_in_ready,  host_cycles, "host_clk");
        check_control("host_out_valid", {7'd0, host_out_valid}, 1, unknown_host_out_valid, host_cycles, "host_clk");
        check_control("host_out_last",  {7'd0, host_out_last},  1, unknown_host_out_last,  host_cycles, "host_clk");
        check_control("sram_req_valid", {7'd0, sram_req_valid}, 1, unknown_sram_req_valid, core_cycles, "core_clk");
        check_control("sram_req_write", {7'd0, sram_req_write}, 1, unknown_sram_req_write, core_cycles, "core_clk");
        check_control("evt_out",        {4'd0, evt_out},        4, unknown_evt_out,        core_cycles, "core_clk");
        check_control("scan_out",       scan_out,               8, unknown_scan_out,       core_cycles, "core_clk");

        report_data("host_out_data",  host_out_data,           32);
        report_data("sram_req_addr",  {14'd0, sram_req_addr}, 18);
        report_data("sram_req_wdata", sram_req_wdata,          32);

        if (failures == 0)
            $display("RESET XCHECK PASS");
        else
            $display("RESET XCHECK FAIL");
        $finish;
    end

endmodule
