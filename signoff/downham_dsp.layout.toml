# ------------------------------------------------------------------
# downham_dsp.layout.toml     macros, scan and shift budgets of both revisions
# ------------------------------------------------------------------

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
