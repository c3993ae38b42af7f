# ------------------------------------------------------------------
# downham_dsp_a1.bench.toml     A1 bench runs beyond the twelve
# ------------------------------------------------------------------

# As signoff/downham_dsp.bench.toml, on the patched bench and cases.
[[extra_bench]]
top      = "downham_dsp_tb"
files    = ["build/eco/tb/downham_dsp_tb.sv", "build/eco/tb/event_monitor.sv", "build/eco/tb/system_sram_model.sv",
            "build/eco/tb/valid_ready_checker.sv"]
plusargs = ["+test=status_order +cases=build/eco/tests/cases"]
