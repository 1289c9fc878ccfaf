# --------------------------------------------------------------
# eco.mk    Settings of the functional ECO on vesoul_eq
# --------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT           = eco

# ------------------------------------------------------------------
# Changed logic
# ------------------------------------------------------------------
# Registers whose next state the counter clear changes: the register
# file's clear strobe, everything that the launch of a transfer loads,
# and both counters. Added registers are found by name.
export ECO_REGISTERS          = u_apb.clear_write_q u_cdc.cfg_pending u_cdc.resend_pending \
                                u_cdc.request u_cdc.clear_pending[*] u_cdc.launch_word[*] \
                                u_cdc.drop_count[*] u_cdc.symbol_count[*]

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------
export ECO_PLACE_ROUNDS       = 30
export ECO_MAX_DISPLACEMENT   = 60
