# ============================================================================
# config.mk : ORFS settings for cau on ASAP7
# ============================================================================

export CAU_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export CAU_FLOW        := $(CAU_ROOT)/flow
export CAU_BUILD       ?= $(CAU_ROOT)/build/flow

export PLATFORM         = asap7
export DESIGN_NAME      = cau
export DESIGN_NICKNAME  = cau

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The file list is written by the top Makefile, the package first
export VERILOG_FILES      = $(shell cat $(CAU_BUILD)/sources.f)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CAU_ROOT)/constraints/flow.sdc
export CAU_SDC            = $(SDC_FILE)

export MACRO_NAMES     = fakeram_256x64 fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT first, so flops, clock buffers, ties and fill take the base Vt
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, placement density, pins, macros and regions come from
# flow/floorplan.py
-include $(CAU_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL       = $(CAU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CAU_FLOW)/macros.tcl
# The swap rebuilds every flop, so it runs after the floorplan step has
# written its SDC; later steps read that SDC by the unchanged names
export POST_MACRO_PLACE_TCL = $(CAU_FLOW)/scan_swap.tcl
export PDN_TCL             = $(CAU_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(CAU_FLOW)/check_floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 1.08
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(CAU_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(CAU_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(CAU_FLOW)/region_adopt.tcl
export POST_DETAIL_PLACE_TCL  = $(CAU_FLOW)/place_repair.tcl
export TNS_END_PERCENT        = 100
# Setup is repaired to 20 ps of margin, which the tree and routing will use
export SETUP_SLACK_MARGIN     = 20

export SKIP_REPORT_METRICS    = 1


# Clock tree, routing and final settings
include $(CAU_FLOW)/backend.mk
