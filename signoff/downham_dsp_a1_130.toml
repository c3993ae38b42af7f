# ------------------------------------------------------------------
# downham_dsp_a1_130.toml     sign-off of the A1 respin at 130 MHz
# ------------------------------------------------------------------

include = ["signoff/downham_dsp_130.limits.toml", "signoff/downham_dsp.power.toml", "signoff/downham_dsp.crossings.toml",
           "signoff/downham_dsp.layout.toml", "signoff/downham_dsp_a1.bench.toml"]
design  = "eco/downham_dsp_a1.json"
patience = 4

# The synthesized netlist is that of the patched RTL, against which
# the changed layout is proved.
[files]
synth = "build/eco/synth/downham_dsp.v"
odb   = "build/eco/final/downham_dsp.odb"
gds   = "build/eco/final/downham_dsp.gds"

# ------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------

# A1 rewires spare cells of the A0 database and nothing else. The
# TopMetal1 straps and their vias carry the supply alone and stay as
# they are, while signal wiring on Metal1 to Metal5 may change.
[frozen]
start  = "build/flow/final/downham_dsp.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "A1 is a metal-only respin of A0 built from spare cells that A0 already places"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The workload runs core_clk at the grade's period, which the bench
# takes from its first period_ns argument. The A1 bench's runs also
# name the patched cases, so the workload is given as plusargs: given
# as the run name test=workload, as for A0, it matched no run of the
# A1 bench, and the power and ir checks stopped (run 038).
[power]
workload = "+test=workload +cases=build/eco/tests/cases +period_ns=7.692"
