// ------------------------------------------------------------------
// port_trace.v     dut port values at every clock edge
// ------------------------------------------------------------------

`timescale 1ps/1ps

// A second top module beside the testbench, which stays as it is. Ports
// are read as the edge's own processes read them, so registered outputs
// still hold their value from before the edge, while the clock port
// already shows its new level.

module port_trace;

    integer trace_file = 0;
    string  trace_name;
    longint core_rises = 0;
    longint host_rises = 0;

    initial begin
        if (!$value$plusargs("port_trace=%s", trace_name))
            $fatal(1, "port_trace: no +port_trace=FILE given");
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0)
            $fatal(1, "port_trace: cannot open %s", trace_name);
        $fdisplay(trace_file, "ports core_clk core_rst_n host_clk host_rst_n host_in_valid host_in_ready host_in_data host_in_last host_out_valid host_out_ready host_out_data host_out_last sram_req_valid sram_req_ready sram_req_write sram_req_addr sram_req_wdata sram_rsp_valid sram_rsp_data dfe_valid dfe_data evt_out scan_en test_mode scan_in scan_out");
    end

    task automatic record(input string edge_name);
        if (trace_file != 0)
            $fdisplay(trace_file, "%0d %s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      $time, edge_name,
                      downham_dsp_tb.dut.core_clk,
                      downham_dsp_tb.dut.core_rst_n,
                      downham_dsp_tb.dut.host_clk,
                      downham_dsp_tb.dut.host_rst_n,
                      downham_dsp_tb.dut.host_in_valid,
                      downham_dsp_tb.dut.host_in_ready,
                      downham_dsp_tb.dut.host_in_data,
                      downham_dsp_tb.dut.host_in_last,
                      downham_dsp_tb.dut.host_out_valid,
                      downham_dsp_tb.dut.host_out_ready,
                      downham_dsp_tb.dut.host_out_data,
                      downham_dsp_tb.dut.host_out_last,
                      downham_dsp_tb.dut.sram_req_valid,
                      downham_dsp_tb.dut.sram_req_ready,
                      downham_dsp_tb.dut.sram_req_write,
                      downham_dsp_tb.dut.sram_req_addr,
                      downham_dsp_tb.dut.sram_req_wdata,
                      downham_dsp_tb.dut.sram_rsp_valid,
                      downham_dsp_tb.dut.sram_rsp_data,
                      downham_dsp_tb.dut.dfe_valid,
                      downham_dsp_tb.dut.dfe_data,
                      downham_dsp_tb.dut.evt_out,
                      downham_dsp_tb.dut.scan_en,
                      downham_dsp_tb.dut.test_mode,
                      downham_dsp_tb.dut.scan_in,
                      downham_dsp_tb.dut.scan_out);
    endtask

    // Clock edges
    always @(posedge downham_dsp_tb.core_clk) begin
        core_rises++;
        record("core_rise");
    end

    always @(negedge downham_dsp_tb.core_clk)
        record("core_fall");

    always @(posedge downham_dsp_tb.host_clk) begin
        host_rises++;
        record("host_rise");
    end

    always @(negedge downham_dsp_tb.host_clk)
        record("host_fall");

    // The closing line shows that the run reached $finish.
    final begin
        if (trace_file != 0) begin
            $fdisplay(trace_file, "end core_rise %0d host_rise %0d", core_rises, host_rises);
            $fclose(trace_file);
        end
    end

endmodule
