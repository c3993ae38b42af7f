# ------------------------------------------------------------------
# downham_dsp.bench.toml     bench runs beyond design.json's twelve
# ------------------------------------------------------------------

# The bench check takes twelve runs at most, which design.json holds,
# so status_order (LOOP_OVERFLOW in program order, START and HALT of
# an unknown space) runs as a second bench of the same top. Coverage
# and mutants run it, and each needs it to pass with no mutant on.
[[extra_bench]]
top      = "downham_dsp_tb"
files    = ["tb/downham_dsp_tb.sv", "tb/event_monitor.sv", "tb/system_sram_model.sv", "tb/valid_ready_checker.sv"]
plusargs = ["+test=status_order"]
