# -----------------------------------------------------------------------------
# config.mk  ORFS settings of the SVE engine
# -----------------------------------------------------------------------------
# Read by the ORFS Makefile. The project Makefile passes SVE_RTL, WORK_HOME,
# NUM_CORES and SIGNOFF_SDC_TCL.

SVE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(SVE_ROOT)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = sve_top
export DESIGN_NICKNAME = sve
export VERILOG_FILES   = $(addprefix $(SVE_ROOT)/,$(SVE_RTL))
export SDC_FILE        = $(SVE_ROOT)/constraints/sve_func.sdc
export SVE_SDC_FILE    = $(SDC_FILE)
export SVE_SHIFT_SDC   = $(SVE_ROOT)/constraints/sve_shift.sdc

SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Repair sees both corners, so hold is fixed where it binds
export CORNERS = slow fast

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1

# Pads are never buffers, and the kit's clock gate is used only in its wrapper
export DONT_USE_CELLS += sg13g2_IOPad*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline fixed at RTL freeze (SVE Engine Specification, section 12.1)
export DIE_AREA  = 0 0 2037.42 1455.30
export CORE_AREA = 10.08 11.34 2027.04 1443.96

export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keep_outs.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_checks.tcl
# Port buffers stand beside their pins before placement repair
export PRE_RESIZE_TCL                = $(FLOW_DIR)/port_buffers.tcl
# Sign-off's extracted loads came out above the flow's estimates (run 06: an
# SRAM read net at 67.7 fF against 64), so load repair keeps 15% in hand.
export CAP_MARGIN                    = 15

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The whole tree of both clocks comes from clock_tree.tcl and clock_leaves.tcl:
# trunk, taps, gate clones and fixed-depth leaves. The hook then hands the
# tree builder only the two port nets, each with a single load, which it
# skips (CTS-0041). The builder's settings stay, with the kit's fanout limit
# of 8 and no dummy loads, since ORFS reads no other CTS variable once
# CTS_ARGS is set.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF           = sg13g2_buf_4
export CTS_ARGS               = -sink_clustering_enable -dont_use_dummy_load -apply_ndr none \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
# Sign-off's extracted hold at the SRAM write pins came out 0.11 ns below the
# flow's estimate, so repair keeps 0.15 ns in hand.
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 0
