# ------------------------------------------------------------------
# downham_dsp_a1.toml     sign-off configuration of the A1 respin
# ------------------------------------------------------------------

include = ["signoff/downham_dsp.limits.toml", "signoff/downham_dsp.power.toml", "signoff/downham_dsp.crossings.toml"]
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
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "8.547" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------
# Port budgets in shift
# ------------------------------------------------------------------

# As for A0, the shift constraints keep the functional budgets on
# every port and give the scan ports 4 ns against their chain's clock.

[[timing.port]]
name      = "host_in_*"
modes     = ["shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name      = "host_out_*"
modes     = ["shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name      = "sram_*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "dfe_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "evt_*"
modes     = ["shift"]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
