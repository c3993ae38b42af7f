# ------------------------------------------------------------------
# func.sdc     functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The grade's period comes from CORE_CLK_PERIOD: 7.692 ns at 130 MHz,
# which the flow closes at, and 8.547 ns at 117 MHz.
set functional_period $::env(CORE_CLK_PERIOD)

create_clock -name core_clk -period $functional_period [get_ports core_clk]
create_clock -name host_clk -period 19.23 [get_ports host_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.58 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk host_clk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.tcl
