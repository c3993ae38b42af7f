# ------------------------------------------------------------------
# downham_dsp.faults.toml     planted faults of the A0 revision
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
