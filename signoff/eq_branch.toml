# --------------------------------------------------------------
# eq_branch.toml    Branch partition sign-off configuration
# --------------------------------------------------------------

include = ["signoff/eq_branch.limits.toml", "signoff/eq_branch.faults.toml"]
design  = "designs/eq_branch.json"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition is tested where it stands, and the rest of the top
# around it uses the 512x32 memory.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/eq_branch.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eq_branch.sdc"]
vars = { SDC_MODE = "shift" }

# ------------------------------------------------------------
# Port budget
# ------------------------------------------------------------
# Every partition port has 60% of the period outside the partition,
# in each direction and in both modes.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
[files]
synth = "build/synth/eq_branch/eq_branch.v"
def   = "build/pnr/eq_branch/routed.def"
gds   = "build/pnr/eq_branch/routed.gds"

# The layout uses the kit's technology LEF, whose via rules the
# flow's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------
# Review testbench
# ------------------------------------------------------------
# The partition is tested inside the whole top, as in the main
# testbench.
[[extra_bench]]
top       = "vesoul_eq_review_tb"
files     = ["rtl/common/sram_512x32.v",
             "rtl/common/sync_2ff.v",
             "rtl/top/vesoul_eq.v",
             "rtl/top/eq_apb.v",
             "rtl/top/eq_cdc.v",
             "rtl/top/eq_ldl.v",
             "rtl/top/eq_out.v",
             "rtl/top/eq_pilot.v",
             "rtl/top/eq_recip.v",
             "rtl/top/eq_reset.v",
             "rtl/top/eq_seq.v",
             "rtl/top/eq_subst.v",
             "rtl/top/eq_sum.v",
             "tb/vesoul_eq_review_tb.sv"]
inc       = ["rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=slope_gap", "+test=warmup_drop", "+test=window_release", "+test=outage",
             "+test=drop_wrap", "+test=phase_wrap"]
