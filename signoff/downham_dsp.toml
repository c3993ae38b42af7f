# ------------------------------------------------------------------
# downham_dsp.toml            sign-off of the A0 revision at 117 MHz
# ------------------------------------------------------------------

include = ["signoff/downham_dsp.limits.toml", "signoff/downham_dsp.power.toml", "signoff/downham_dsp.crossings.toml",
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
vars = { CORE_CLK_PERIOD = "8.547" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
