# ------------------------------------------------------------------
# downham_dsp.toml     sign-off configuration of the A0 revision
# ------------------------------------------------------------------

include = ["signoff/downham_dsp.limits.toml", "signoff/downham_dsp.power.toml", "signoff/downham_dsp.crossings.toml"]
design  = "design.json"
patience = 4

# The flow's build folder, which a run elsewhere names with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/synth/downham_dsp.v"
odb   = "$build/final/downham_dsp.odb"
gds   = "$build/final/downham_dsp.gds"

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

# The shift constraints keep the functional budgets on every port, so
# that no port is unconstrained in either mode, and give the scan ports
# 4 ns against their chain's clock.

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

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

# Wide word held one cycle in D3 on its predicate (bench test=loops)
[[fault]]
patch = "tests/faults/held_missing_predicate_hold.patch"
fails = "bench"

# Wide word held in D3 by a bank conflict (bench test=loops)
[[fault]]
patch = "tests/faults/wide_copy_missing_bank_stall.patch"
fails = "bench"

# Wide-table READ served while D1 is held (bench test=loops)
[[fault]]
patch = "tests/faults/wide_read_while_running.patch"
fails = "bench"
