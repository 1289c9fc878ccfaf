# --------------------------------------------------------------
# vesoul_eq_eco.toml    Sign-off of the counter-clear ECO on the top
# --------------------------------------------------------------

# The released top with the counter clear of Release 1.1, laid into its
# routed database. Limits and feed points are the top's own.
include = ["signoff/vesoul_eq.limits.toml", "signoff/vesoul_eq.feed.toml", "signoff/vesoul_eq_eco.faults.toml"]
name    = "vesoul_eq-counter_clear"
design  = "eco/counter_clear/vesoul_eq.json"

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
# The patched sources are synthesized on their own, and their changed
# cones are laid into the released routed top.
[files]
synth = "build/eco/counter_clear/synth/vesoul_eq.v"
def   = "build/eco/counter_clear/pnr/routed.def"
gds   = "build/eco/counter_clear/pnr/routed.gds"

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
# Frozen layout
# ------------------------------------------------------------
# Everything but the ECO's own cells stands where Release 1.0 put it.
[frozen]
start  = "build/pnr/vesoul_eq/routed.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The added flops join the clock tree, and the removed gates are the
# old cones of the changed registers that drive nothing once the new
# cones are in. The lists are those of the ECO run's change report.
except = ["u_apb.clear_mask_q[3]$_DFF_PP0_",
          "u_apb.clear_mask_q[4]$_DFF_PP0_",
          "u_cdc.clear_hold[3]$_DFFE_PP0P_",
          "u_cdc.clear_hold[4]$_DFFE_PP0P_",
          "u_cdc.clear_pending[3]$_DFF_PP0_",
          "u_cdc.clear_pending[4]$_DFF_PP0_",
          "u_cdc.launch_word[21]$_DFFE_PP0P_",
          "u_cdc.launch_word[22]$_DFFE_PP0P_",
          "_38962_", "_60290_", "_60291_", "_60292_", "_60293_",
          "_60294_", "_60296_", "_60297_", "_60300_", "_60301_",
          "_60303_", "_60304_", "_60308_", "_60309_", "_60310_",
          "_60311_", "_60313_", "_60314_", "_60315_", "_60316_",
          "_60318_", "_60319_", "_60321_", "_60322_", "_60323_",
          "_60324_", "_60325_", "_60326_", "_60327_", "_60328_",
          "_60329_", "_60330_", "_60331_", "_60332_", "_60333_",
          "_60334_", "_60336_", "_60337_", "_60338_", "_60339_",
          "_60340_", "_60341_", "_60342_", "_60343_", "_60344_",
          "_60345_", "_60346_", "_60347_", "_60348_", "_60349_",
          "_62367_", "_62368_", "_62369_", "_62370_", "_62371_",
          "_62372_", "_65125_", "_66101_", "_66102_", "_66103_",
          "_66104_", "_66105_", "_66106_", "_66107_", "_66108_",
          "_66109_", "_66110_", "_66111_", "_66112_", "_66113_",
          "_66114_", "_66115_", "_66116_", "_66117_", "_66118_",
          "_66119_", "_66120_", "_66121_", "_66122_", "_66123_",
          "_66124_", "_66125_", "_66126_", "_66127_", "_66128_",
          "_66129_", "_66130_", "_66131_", "_66132_", "_66133_",
          "_66134_", "_66135_", "_66136_", "_66137_", "_66138_",
          "_66139_", "_66140_", "_66141_", "_66142_", "_66143_",
          "_66146_", "_66147_", "_66148_", "_66149_", "_66150_",
          "_66151_", "_66152_", "_66153_", "_66154_", "_66155_",
          "_66156_", "_66157_", "_66158_", "_66159_", "_66160_",
          "_66161_", "_66162_", "_66163_", "_66164_", "_66165_",
          "_66166_", "_66167_", "_66168_", "_66169_", "_66170_",
          "_66171_", "_66172_", "_66173_", "_66174_", "_66652_",
          "_66653_", "_66654_", "hold16484", "hold17395", "hold17999",
          "hold18010", "rebuffer3617", "rebuffer3619", "rebuffer3620",
          "rebuffer3622", "rebuffer4320", "rebuffer9771", "remap10777",
          "remap12015", "remap12016"]
reason = "the ECO adds the flops of the wider clear mask and removes the dead gates of the cones that it replaces"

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
to     = ["u_reset.u_eq_rst_sync.stage1", "u_reset.u_eq_rst_sync.stage2",
          "u_reset.u_pclk_eq_rst_sync.stage1", "u_reset.u_pclk_eq_rst_sync.stage2"]
reason = "asynchronous pin, released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_reset.u_pclk_rst_sync.stage1", "u_reset.u_pclk_rst_sync.stage2"]
reason = "asynchronous pin, released through a synchronizer in pclk"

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
files     = ["build/eco/counter_clear/src/tb/vesoul_eq_review_tb.sv"]
inc       = ["build/eco/counter_clear/src/rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=slope_gap", "+test=warmup_drop", "+test=window_release", "+test=ready_limits"]

# ------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------
# Bounds on the frozen check's figures, from the patch. The patched
# cones hold 310 gates and the patch adds 8 flops (318 cells), and
# repair may add up to a tenth more on the touched nets. At most the
# whole old cones of the changed registers can go, 237 gates. No cell of
# Release 1.0 may be resized or moved, because every one is held. The
# ECO takes up the wires of 465 nets, those of the new and removed cells
# and of the pins they join, and the router may move up to half as many
# neighbours again.
[[goal]]
figure = "cells_added"
max    = 350

[[goal]]
figure = "cells_removed"
max    = 237

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700
