# --------------------------------------------------------------
# vesoul_eq.toml    Top-level sign-off configuration
# --------------------------------------------------------------

include = ["signoff/vesoul_eq.limits.toml", "signoff/vesoul_eq.feed.toml", "signoff/vesoul_eq.faults.toml"]
design  = "designs/vesoul_eq.json"

# The merged GDS holds the four partitions, so the decks take several
# times a partition's run.
patience = 3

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
def   = "build/pnr/vesoul_eq/routed.def"
gds   = "build/pnr/vesoul_eq/routed.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The partitions are timed by the routed partition's views, one for
# each corner, and merged from its GDS.
[[macro]]
name = "eq_branch"
lef  = "build/pnr/eq_branch/views/eq_branch.lef"
gds  = "build/pnr/eq_branch/routed.gds"

[macro.lib]
slow    = "build/pnr/eq_branch/views/eq_branch_slow.lib"
typical = "build/pnr/eq_branch/views/eq_branch_typ.lib"
fast    = "build/pnr/eq_branch/views/eq_branch_fast.lib"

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

[[allow]]
what   = "unread_input"
names  = ["apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15"

# ------------------------------------------------------------
# Clock and reset crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge_q", "u_cdc.snapshot_request", "u_cdc.snapshot_ack_q"]
reason = "toggle request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.launch_word"]
to     = ["u_cdc.clear_hold", "u_cdc.enable_q", "u_cdc.noise_q", "u_cdc.qam16_q"]
reason = "held from the request toggle until its acknowledge, and captured when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snapshot_word"]
to     = ["u_cdc.status_copy"]
reason = "held from the snapshot toggle until its acknowledge, and copied when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["eq_rst_n"]
to     = ["u_reset.u_eq_rst_sync.stage1", "u_reset.u_eq_rst_sync.stage2"]
reason = "asynchronous pin, asserted at once and released through a synchronizer in eq_clk"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["eq_rst_n", "presetn"]
to     = ["u_reset.u_pclk_eq_rst_sync.stage1", "u_reset.u_pclk_rst_sync.stage1"]
reason = "asynchronous pins sampled by a synchronizer in pclk, so both pclk resets are asserted and released on a pclk edge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset.eq_running"]
reason = "the eq_clk domain's out-of-reset flag, which rises once after the reset and is synchronized into pclk"

# ------------------------------------------------------------
# Review testbench
# ------------------------------------------------------------
[[extra_bench]]
top       = "vesoul_eq_review_tb"
files     = ["tb/vesoul_eq_review_tb.sv"]
inc       = ["rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=slope_gap", "+test=warmup_drop", "+test=window_release", "+test=ready_limits",
             "+test=outage", "+test=outage_wrap", "+test=drop_wrap"]
