# --------------------------------------------------------------
# config.mk    Layout settings of partition eq_branch
# --------------------------------------------------------------

export DESIGN_NAME            = eq_branch
export DESIGN_NICKNAME        = eq_branch
export PLATFORM               = ihp-sg13g2
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_64    := RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------
export TECH_LEF               = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF                 = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS        = $(KIT_SRAM)/lef/$(SRAM_64).lef
export GDS_FILES              = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export ADDITIONAL_GDS         = $(KIT_SRAM)/gds/$(SRAM_64).gds

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_slow_1p08V_125C.lib
export FAST_LIB_FILES         = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_fast_1p32V_m55C.lib
export TYP_LIB_FILES          = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_typ_1p20V_25C.lib
export LIB_FILES              = $(SLOW_LIB_FILES)
export DONT_USE_CELLS         = $(PNR_DONT_USE)

export NUM_CORES              = 4
export OR_SEED                = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Width: two 784.48 um SRAMs with a 20 um gap, 25.76 um of keep-out
# east of them and a 2.88 um core margin each side. Height: both SRAM
# rows with a 20 um keep-out each, and a logic band of 469.40 um that
# keeps the starting utilization under 52 % (runs/place_branch.rst).
export DIE_AREA               = 0 0 1620.48 899.64
export CORE_AREA              = 2.88 3.78 1617.60 895.86
export MAKE_TRACKS            = $(FLOW_DIR)/hooks/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/hooks/route_layers.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export TIE_SEPARATION         = 10
export REMOVE_ABC_BUFFERS     = 1
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/hooks/scan_swap.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)/hooks/branch_pins.tcl
export PORT_REGISTER_REACH    = 100

export MACRO_PLACE_HALO       = 0 0
export SRAM_KEEPOUT           = 20
export SRAM_GAP               = 20
export SRAM_REGISTER_DEPTH    = 40
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/hooks/branch_macros.tcl

export PDN_TCL                = $(FLOW_DIR)/hooks/branch_pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/hooks/grid_check.tcl
export PDN_TM1_PITCH          = 75.6
export PDN_TM1_WIDTH          = 2.2

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/hooks/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/hooks/detail_place.tcl
export SCAN_CHAINS            = eq_clk {0 1 2 3}
export SCAN_STRIP             = 40
export SCAN_SYNC_PATTERN      = *stage1*

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The SRAMs leave the tree while it is built and are then clocked
# from an earlier tap, aimed at 1.0 ns ahead of the registers at the
# slow corner and 0.5 ns at the fast one (slow, fast below). That
# covers their input hold (1.0 and 0.41 ns) without delay cells. The
# tap delay (each SRAM's own buffer and its wire) only ranks the taps,
# of which the best few are tried and measured.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/pre_cts.tcl
export SRAM_CLOCK_ADVANCE     = 1.0 0.5
export SRAM_CLOCK_TAP_DELAY   = 0.2 0.1
export SRAM_CLOCK_BUFFER      = sg13g2_buf_8
export SRAM_CLOCK_TRIALS      = 8
# Two SRAMs may share a net of the tree, as u_chan and u_slope do.
export SRAM_CLOCK_TAP_SHARE   = 2
# The SRAM buffers stand in front of the SRAM pins.
export SRAM_CLOCK_BUFFER_AT   = pin
# Each clock gate's register leaves are brought onto the mean of all
# the registers by hanging the gate on another net of the tree where it
# lands more than the tolerance off, from nets within the reach and at
# most the slew (hooks/gate_clock.tcl, which finds the gates by cell).
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export GATE_CLOCK_TOLERANCE   = 0.03
export GATE_CLOCK_REACH       = 150
export GATE_CLOCK_TRIALS      = 6
export GATE_CLOCK_MAX_SLEW    = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/post_cts.tcl
export CLOSING_SDC            = $(SDC_FILE)
export SDC_MODE               = flow
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/hooks/route_adjust.tcl
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/route_antennas.tcl
export ANTENNA_MARGIN         = 30

# ------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------
# The router clears the antenna faults that it finds, and the stock
# repair after it names no diode cell, so it is left out. Decap cells
# break rule M1.b, so the rows are filled with plain fill cells.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/hooks/final_summary.tcl
