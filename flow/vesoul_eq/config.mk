# --------------------------------------------------------------
# config.mk    Layout settings of the top level vesoul_eq
# --------------------------------------------------------------

export DESIGN_NAME            = vesoul_eq
export DESIGN_NICKNAME        = vesoul_eq
export PLATFORM               = ihp-sg13g2
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_64    := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_32    := RM_IHPSG13_1P_512x32_c2_bm_bist
BRANCH_VIEWS ?= $(FLOW_DIR)/../build/pnr/eq_branch/views
BRANCH_GDS   ?= $(FLOW_DIR)/../build/pnr/eq_branch/routed.gds

# ------------------------------------------------------------------
# Kit and partition views
# ------------------------------------------------------------------
export TECH_LEF               = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF                 = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS        = $(KIT_SRAM)/lef/$(SRAM_64).lef $(KIT_SRAM)/lef/$(SRAM_32).lef \
                                $(BRANCH_VIEWS)/eq_branch.lef
export GDS_FILES              = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export ADDITIONAL_GDS         = $(KIT_SRAM)/gds/$(SRAM_64).gds $(KIT_SRAM)/gds/$(SRAM_32).gds \
                                $(BRANCH_GDS)

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_slow_1p08V_125C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_32)_slow_1p08V_125C.lib \
                                $(BRANCH_VIEWS)/eq_branch_slow.lib
export FAST_LIB_FILES         = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_fast_1p32V_m55C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_32)_fast_1p32V_m55C.lib \
                                $(BRANCH_VIEWS)/eq_branch_fast.lib
export TYP_LIB_FILES          = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_64)_typ_1p20V_25C.lib \
                                $(KIT_SRAM)/lib/$(SRAM_32)_typ_1p20V_25C.lib \
                                $(BRANCH_VIEWS)/eq_branch_typ.lib
export LIB_FILES              = $(SLOW_LIB_FILES)
export DONT_USE_CELLS         = $(PNR_DONT_USE)

export NUM_CORES              = 4
export OR_SEED                = 1
export SDC_MODE               = flow

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Box for a notch of one third (runs/place_top.rst): the mirrored
# partitions stand 34 TopMetal1 pitches from the left arm, and the
# height solves (W - x_n)(H - y_n) = W H / 3 for the notch corner.
export DIE_AREA               = 0 0 4190.88 4505.76
export CORE_AREA              = 0 0 4190.88 4505.76
export MAKE_TRACKS            = $(FLOW_DIR)/hooks/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/hooks/route_layers.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1
export TIE_SEPARATION         = 10
export REMOVE_ABC_BUFFERS     = 1
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/hooks/top_floorplan.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)/hooks/top_pins.tcl

export INPUT_REGISTERS        = ^in_(valid|first|symbol|data)\W
export INPUT_REGION_DEPTH     = 60
export PARTITION_GAP          = 20
export PARTITION_HALO         = 10
export PIN_CORRIDOR           = 200
export PORT_REGISTER_REACH    = 100
export NOTCH_CHANNEL          = 30
export NOTCH_HALO             = 4
export SOLVER_BAND            = 300
export SRAM_KEEPOUT           = 20
export SRAM_HALO              = 10
export SRAM_GAP               = 20
export SRAM_CORRIDOR_GAP      = 150
export SRAM_REGISTER_DEPTH    = 40
export MACRO_PLACE_HALO       = 0 0
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/hooks/top_macros.tcl

export PDN_TCL                = $(FLOW_DIR)/hooks/top_pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/hooks/top_straps.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/hooks/top_rows.tcl
export PDN_TM1_PITCH          = 75.6
export PDN_TM1_WIDTH          = 2.2

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/hooks/global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/hooks/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/hooks/detail_place.tcl
export SCAN_CHAINS            = eq_clk {0 1 2} pclk {3}
export SCAN_STRIP             = 40
export SCAN_SYNC_PATTERN      = *stage1*
export SCAN_IN_BUFFER         = sg13g2_buf_1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The SRAMs leave the tree while it is built and are then clocked from
# an earlier tap, aimed at 1.0 ns ahead of the registers at the slow
# corner and 0.5 ns at the fast one (slow, fast below). That covers
# their input hold without delay cells. The partitions stay on the
# tree, which starts their clock pins early by the insertion delay of
# their timing views.
# The cells are named, because the tree builder otherwise may keep to
# one family of buffers, which made the top's tree 1.5 ns slower. The
# distance between tree cells is left to the builder. A limit of 160 um
# lay at the edge of what it keeps across the partitions, and a change of
# 19 flops turned a tree of 21 to 40 levels into one of 34 to 55.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                                sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/pre_cts.tcl
export SRAM_CLOCK_ADVANCE     = 1.0 0.5
export SRAM_CLOCK_TAP_DELAY   = 0.2 0.1
export SRAM_CLOCK_BUFFER      = sg13g2_buf_8
export SRAM_CLOCK_TRIALS      = 8
# The taps lie high in the top's tree, where one net feeds hundreds of
# registers, so each SRAM gets a net of its own. Three SRAMs on one net
# made its registers up to 0.35 ns later than the rest.
export SRAM_CLOCK_TAP_SHARE   = 1
# The SRAM buffers stand at their taps, so that the long wires to the
# SRAMs load the buffers and not the tree.
export SRAM_CLOCK_BUFFER_AT   = tap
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
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/top_post_cts.tcl
export CLOSING_SDC            = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/hooks/top_route_prep.tcl
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/route_antennas.tcl
export ANTENNA_MARGIN         = 30

# ------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------
# Decap cells break rule M1.b, so the rows get plain fill cells.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------
# Final report and layout
# ------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/hooks/top_summary.tcl
