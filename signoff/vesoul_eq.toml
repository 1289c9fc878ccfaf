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
