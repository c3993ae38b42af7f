# ------------------------------------------------------------------
# downham_dsp_130.limits.toml     limits of the 130 MHz grade
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# 130 MHz, ten times the 13 MHz reference
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "host_clk"
modes          = ["func"]
period_ns      = 19.23
uncertainty_ns = [0.05, 0.58]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "host_in_*"
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name      = "host_out_*"
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name      = "sram_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "dfe_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
output_ns = [0.0, 4.7]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Filter loops sustain two MACs per cycle
[[goal]]
figure = "bench_fir_macs_per_cycle"
min    = 2.0

# One trellis step every 8 / ACS_BUTTERFLIES cycles
[[goal]]
figure = "acs_step_cycles_times_butterflies"
value  = "bench_acs_cycles_per_step * bench_acs_butterflies"
max    = 8.0

[[goal]]
figure = "bench_acs_butterflies"
min    = 2
max    = 8

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Held from the RTL freeze on. die_area_um2 is the bounding box of the
# L, 2,497.92 x 1,784.16 um, which gives 50% utilization with spares.
[[goal]]
figure = "die_area_um2"
min    = 4456000
max    = 4457500
