# --------------------------------------------------------------
# eq_branch.toml    Branch partition sign-off configuration
# --------------------------------------------------------------

include = "signoff/eq_branch.limits.toml"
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
