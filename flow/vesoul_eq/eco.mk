# --------------------------------------------------------------
# eco.mk    Settings of a functional ECO on vesoul_eq
# --------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT           = eco

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------
export ECO_PLACE_ROUNDS       = 30
export ECO_MAX_DISPLACEMENT   = 60
