# --------------------------------------------------------------
# eco_reset_crossing.mk    Settings of the reset-crossing ECO
# --------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

export FLOW_VARIANT           = eco_reset_crossing

# ------------------------------------------------------------------
# Changed logic
# ------------------------------------------------------------------
# The first stage of each pclk reset synchronizer samples its pin, and
# both stages lose their clear. The register file's clear strobe moves
# to the pclk view of eq_rst_n.
export ECO_REGISTERS          = u_reset.u_pclk_rst_sync.stage1 u_reset.u_pclk_eq_rst_sync.stage1
export ECO_RESET_REGISTERS    = u_reset.u_pclk_rst_sync.stage1 u_reset.u_pclk_rst_sync.stage2 \
                                u_reset.u_pclk_eq_rst_sync.stage1 u_reset.u_pclk_eq_rst_sync.stage2 \
                                u_apb.clear_write_q u_apb.clear_mask_q[*]
