# --------------------------------------------------------------
# eq_branch.faults.toml    Planted faults of the partition's checks
# --------------------------------------------------------------

# Each build edits the copy through relative paths, because the copy's
# build folder stands where the real one is linked.

# Inverters, NAND2 and NOR2 one size up in the synthesized netlist
[[fault]]
name    = "utilization_upsized"
build   = "bash tests/cases/faults/utilization_upsized.sh"
command = "make check-final-branch"
says    = "starting utilization above 52.0 %"
needs   = ["build/synth/eq_branch/eq_branch.v", "build/pnr/eq_branch/routed.def"]

# Reset bypass multiplexer fed by reset_stage in scan mode too
[[fault]]
name    = "scan_bypass_broken"
build   = "bash tests/cases/faults/scan_bypass_broken.sh"
command = "make scan-shift-branch"
says    = "scan: 0011 pattern FAILED"
needs   = ["build/pnr/eq_branch/routed.v"]

# Reset of the busy flag removed from br_ctrl
[[fault]]
name    = "reset_x_busy"
build   = "bash tests/cases/faults/reset_x_busy.sh"
command = "make reset-x-branch"
says    = "reset_x: FAILED"
