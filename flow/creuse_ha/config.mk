# =====================================================================
# config.mk: flow settings of the creuse_ha top level
# =====================================================================

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME      = creuse_ha
export DESIGN_NICKNAME  = creuse_ha
export PLATFORM         = asap7

# ---------------------------------------------------------------------
# Netlist, libraries and constraints
# ---------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/creuse_ha/creuse_ha.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/creuse_ha.sdc
export TOP_SDC             = $(SDC_FILE)

export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

# Slice views from the slice flow
SLICE_VIEWS      := $(PROJECT_DIR)/build/ha_slice/views
export SLICE_LEF  = $(SLICE_VIEWS)/ha_slice.lef
export SLICE_LIB  = $(SLICE_VIEWS)/ha_slice_slow.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_LIB)

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Outline from the slice row and the bands (Creuse-HA implementation, section 2)
SPILL_LEF := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/fakeram_256x128.lef
export DIE_AREA  := $(shell tclsh $(TOP_FLOW_DIR)outline.tcl die $(SLICE_LEF) $(SPILL_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)outline.tcl core $(SLICE_LEF) $(SPILL_LEF))

export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)regions.tcl
export TAPCELL_TCL          = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW_DIR)post_pdn.tcl

# Signals stay on M7 and below. M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)post_global_place.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW_DIR)post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)post_detail_place.tcl

export NUM_CORES = 4

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

# Repair sees setup and hold at SS and hold at FF. The slices have a
# view at each corner. The spill SRAM has a typical view only, which
# serves both.
SPILL_LIB := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/fakeram_256x128.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SPILL_LIB) $(SLICE_VIEWS)/ha_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SPILL_LIB) $(SLICE_VIEWS)/ha_slice_fast.lib

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
export PRE_CTS_TCL = $(TOP_FLOW_DIR)pre_cts.tcl

CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                 BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -max_skew 25 -apply_ndr half -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
export FASTROUTE_TCL         = $(TOP_FLOW_DIR)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)post_detail_route.tcl
export POST_FILLCELL_TCL     = $(TOP_FLOW_DIR)post_fillcell.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS   = 1

# Slew and load are checked again after routing on the open extractor's
# SPEF, which sign-off also reads, and mended down to these percentages
# below each limit (Creuse-HA implementation, section 2.12)
export EXTRACTED_SLEW_MARGIN = 5
export EXTRACTED_CAP_MARGIN  = 5

# ---------------------------------------------------------------------
# Final report and GDS
# ---------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)pre_final_report.tcl
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/ha_slice/final.gds
