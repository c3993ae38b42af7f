# ------------------------------------------------------------------
# downham_dsp_130.toml        sign-off of the A0 revision at 130 MHz
# ------------------------------------------------------------------

include = ["signoff/downham_dsp_130.limits.toml", "signoff/downham_dsp.power.toml", "signoff/downham_dsp.crossings.toml",
           "signoff/downham_dsp.layout.toml", "signoff/downham_dsp.faults.toml",
           "signoff/downham_dsp.bench.toml"]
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
# takes from its first period_ns argument.
[power]
workload = "test=workload +period_ns=7.692"
