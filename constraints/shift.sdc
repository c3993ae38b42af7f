# ------------------------------------------------------------------
# shift.sdc     scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Reset and crossing bounds in ports.tcl are one functional period. The
# 130 MHz grade's is used, so that shift is the same in both grades.
set functional_period 7.692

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
