# ------------------------------------------------------------------
# shift.sdc     scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.58 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk host_clk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: scan flops take scan_in, clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.tcl
