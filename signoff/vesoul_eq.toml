# --------------------------------------------------------------
# vesoul_eq.toml    Top-level sign-off configuration
# --------------------------------------------------------------

include = "signoff/vesoul_eq.limits.toml"
design  = "designs/vesoul_eq.json"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vesoul_eq.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vesoul_eq.sdc"]
vars = { SDC_MODE = "shift" }

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# The demapper's ready, the test ports in both modes, and every
# functional port in shift, where the specification sets no budget
# and the func delays stand.
[[timing.port]]
name     = "dm_ready"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
[files]
synth = "build/synth/vesoul_eq/vesoul_eq.v"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ------------------------------------------------------------
# Inserted logic and allowed structure
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the top's scan_out low"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "APB protection is accepted and not checked"

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "every transfer completes in its access phase, so PREADY is tied high"
