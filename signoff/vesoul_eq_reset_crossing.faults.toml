# --------------------------------------------------------------
# vesoul_eq_reset_crossing.faults.toml    Planted faults of the ECO's tests
# --------------------------------------------------------------

# Each breaks the patched copy of the sources, which the ECO's bench
# reads, after the copy is made.

# A counter clear drops the count of its own cycle
[[fault]]
name  = "eco_clear_drops_count"
build = "make eco-sources ECO=reset_crossing && patch -d build/eco/reset_crossing/src -p1 -s < tests/cases/faults/eco_clear_drops_count.diff"
fails = "bench:run/test=clear_crossing"

# A DROPS clear also clears SYMBOLS
[[fault]]
name  = "eco_drops_clear_both"
build = "make eco-sources ECO=reset_crossing && patch -d build/eco/reset_crossing/src -p1 -s < tests/cases/faults/eco_drops_clear_both.diff"
fails = "bench:run/test=counter_clear"

# The clear strobe is cleared by presetn again
[[fault]]
name  = "reset_strobe_on_presetn"
build = "make eco-sources ECO=reset_crossing && patch -d build/eco/reset_crossing/src -p1 -s < tests/cases/faults/reset_strobe_on_presetn.diff"
fails = "bench:run/test=reset_crossing"

# presetn clears its pclk synchronizer at once again
[[fault]]
name  = "reset_presetn_at_once"
build = "make eco-sources ECO=reset_crossing && patch -d build/eco/reset_crossing/src -p1 -s < tests/cases/faults/reset_presetn_at_once.diff"
fails = "bench:run/test=reset_crossing"
