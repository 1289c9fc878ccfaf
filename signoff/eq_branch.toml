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
