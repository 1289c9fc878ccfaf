# --------------------------------------------------------------
# vesoul_eq.faults.toml    Planted faults of the top's checks
# --------------------------------------------------------------

# ------------------------------------------------------------
# Review cases
# ------------------------------------------------------------

# R10: pilot carriers mapped as data in s0 and s1
[[fault]]
patch = "tests/cases/faults/r10_pilot_as_data.patch"
fails = "bench:run/test=qpsk"

# R11: dm_symbol counted from the symbols sent
[[fault]]
patch = "tests/cases/faults/r11_symbol_from_sent.patch"
fails = "bench:run/test=stream"

# Counter clear: a clear drops the count of its own cycle
[[fault]]
patch = "tests/cases/faults/clear_drops_count.patch"
fails = "bench:run/test=clear_crossing"

# Counter clear: a DROPS clear also clears SYMBOLS
[[fault]]
patch = "tests/cases/faults/drops_clear_both.patch"
fails = "bench:run/test=counter_clear"

# Reset crossing: the clear strobe is cleared by presetn again
[[fault]]
patch = "tests/cases/faults/reset_strobe_on_presetn.patch"
fails = "bench:run/test=reset_crossing"

# Reset crossing: presetn clears its pclk synchronizer at once again
[[fault]]
patch = "tests/cases/faults/reset_presetn_at_once.patch"
fails = "bench:run/test=reset_crossing"

# R12 and R13 show only in the review testbench, which the bench check
# does not run and coverage reports as an error, not a failed item.

# R12: slope taken over any gap between pilots
[[fault]]
patch   = "tests/cases/faults/r12_slope_any_gap.patch"
command = "make review-slope_gap"
says    = "BENCH FAIL"

# R13: fixed warm-up of seven symbols
[[fault]]
patch   = "tests/cases/faults/r13_fixed_warmup.patch"
command = "make review-warmup_drop"
says    = "dm_valid before input symbol 9 is in"

# R14: no resend of the configuration after eq_rst_n
[[fault]]
patch = "tests/cases/faults/r14_no_resend_eq_rst.patch"
fails = "bench:run/test=qam16"

# R15: receive buffer tested per stream
[[fault]]
patch = "tests/cases/faults/r15_buffer_per_stream.patch"
fails = "bench:run/test=backpressure"

# ------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------

# First hold buffer of the top given sg13g2_dlygate4sd3_1
[[fault]]
name    = "audit_delay_cell"
build   = "bash tests/cases/faults/audit_delay_cell.sh"
command = "make audit-final"
says    = "Cell audit FAILED: 2 instances outside approved_cells.txt"
needs   = ["build/pnr/eq_branch/routed.v", "build/pnr/eq_branch/routed.def",
           "build/pnr/vesoul_eq/routed.v", "build/pnr/vesoul_eq/routed.def"]

# u_branch2 placed 20 um lower, so its channel to u_branch3 is 40 um
[[fault]]
name    = "channel_wide"
build   = "bash tests/cases/faults/partition_moved.sh u_branch2 y -20"
command = "make check-channels"
says    = "channel_width: FAIL"
needs   = ["build/pnr/vesoul_eq/routed.def"]

# Every hold buffer of the top at sg13g2_buf_16
[[fault]]
name    = "hold_share_top"
build   = "bash tests/cases/faults/hold_share_top.sh"
command = "make check-hold-top"
says    = "hold_share: FAIL"
needs   = ["build/pnr/vesoul_eq/routed.def"]

# u_branch1 placed 20 um west, off the top's straps
[[fault]]
name    = "strap_offset"
build   = "bash tests/cases/faults/partition_moved.sh u_branch1 x -20"
command = "make check-final-top"
says    = "partition supply pins without a strap"
needs   = ["build/pnr/vesoul_eq/routed.def", "build/synth/vesoul_eq/vesoul_eq.v"]

# ------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------

# The partition's final database is no longer built, so both levels are
# read from their final DEFs, from which the parasitics were extracted.

# eq_clk at 7.6 ns in func
[[fault]]
name    = "flat_period"
release = true
build   = "bash tests/cases/faults/timing_sdc.sh period"
command = "make flat-timing BRANCH_FINAL_LAYOUT=build/pnr/eq_branch/routed.def TOP_FINAL_LAYOUT=build/pnr/vesoul_eq/routed.def"
says    = "setup WNS -"
needs   = ["build/pnr/eq_branch/routed.v", "build/pnr/eq_branch/routed.def",
           "build/pnr/vesoul_eq/routed.v", "build/pnr/vesoul_eq/routed.def",
           "build/timing/eq_branch/slow.spef", "build/timing/eq_branch/fast.spef",
           "build/timing/vesoul_eq/slow.spef", "build/timing/vesoul_eq/fast.spef"]

# Hold uncertainty of 0.30 ns at the top
[[fault]]
name    = "sram_hold_margin"
build   = "bash tests/cases/faults/timing_sdc.sh hold"
command = "make sram-hold BRANCH_FINAL_LAYOUT=build/pnr/eq_branch/routed.def TOP_FINAL_LAYOUT=build/pnr/vesoul_eq/routed.def"
says    = "A_DIN hold slack -"
needs   = ["build/pnr/eq_branch/routed.def", "build/pnr/vesoul_eq/routed.def",
           "build/timing/eq_branch/slow.spef", "build/timing/eq_branch/fast.spef",
           "build/timing/vesoul_eq/slow.spef", "build/timing/vesoul_eq/fast.spef"]
