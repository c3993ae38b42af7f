# ------------------------------------------------------------------
# ports.tcl     port drivers, loads, budgets and derates
# ------------------------------------------------------------------

# Sourced by func.sdc and shift.sdc after their clocks and case
# analysis. Budgets count from the mean clock arrival at the
# registers, so the file is read again once the tree is built.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Design limits
# ------------------------------------------------------------------

# The kit's fanout limit of 8, set here too so that every repair step
# and the clock tree see it.
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# host packets
set host_inputs  [get_ports {host_in_valid host_in_data[*] host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]

set_input_delay  {*}$host_outside -max 8.7 $host_inputs
set_input_delay  {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 8.7 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# system SRAM
set sram_inputs  [get_ports {sram_req_ready sram_rsp_valid sram_rsp_data[*]}]
set sram_outputs [get_ports {sram_req_valid sram_req_write sram_req_addr[*] sram_req_wdata[*]}]

set_input_delay  {*}$core_outside -max 4.3 $sram_inputs
set_input_delay  {*}$core_outside -min 0.0 $sram_inputs
set_output_delay {*}$core_outside -max 4.3 $sram_outputs
set_output_delay {*}$core_outside -min 0.0 $sram_outputs

# samples
set dfe_inputs [get_ports {dfe_valid dfe_data[*]}]

set_input_delay {*}$core_outside -max 3.0 $dfe_inputs
set_input_delay {*}$core_outside -min 0.0 $dfe_inputs

# events
set evt_outputs [get_ports {evt_out[*]}]

set_output_delay {*}$core_outside -max 4.7 $evt_outputs
set_output_delay {*}$core_outside -min 0.0 $evt_outputs

# scan chains, 0 to 6 on core_clk and 7 on host_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay  {*}$host_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$host_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock host_clk 0.0 [get_ports host_rst_n]

# Both reset pins are asynchronous. Each is sampled by its own
# reset_synchronizer, and reaches every register of its domain
# directly only in test_mode, so its paths are held to one functional
# core_clk period and have no hold check.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]

# No hold check on the asynchronous reset pins.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# core_clk and host_clk are asynchronous. Gray-coded FIFO pointers,
# reset copies and handshake flags cross through synchronizers, and a
# FIFO word is read only after its pointer has crossed, so each
# crossing is held to one functional core_clk period and has no hold
# check.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]

# The same bound from host_clk into core_clk.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]

# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Nor in the other direction.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
