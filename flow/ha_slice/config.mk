# =====================================================================
# config.mk: flow settings of the ha_slice partition
# =====================================================================

SLICE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
export COMMON_DIR = $(PROJECT_DIR)/flow/common

export DESIGN_NAME      = ha_slice
export DESIGN_NICKNAME  = ha_slice
export PLATFORM         = asap7

# ---------------------------------------------------------------------
# Netlist, libraries and constraints
# ---------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ha_slice/ha_slice.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ha_slice.sdc
export SLICE_SDC           = $(SDC_FILE)

export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

# Repair sees setup and hold at SS and hold at FF. The SRAM has one
# typical view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Outline derived in the Creuse-HA implementation, section 1.2
export DIE_AREA  = 0 0 61.56 180.09
export CORE_AREA = 1.08 1.08 60.48 179.01

export FOOTPRINT_TCL       = $(SLICE_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW_DIR)post_macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL             = $(SLICE_FLOW_DIR)pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW_DIR)post_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY          = 0.74
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW_DIR)post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW_DIR)post_detail_place.tcl

export SCAN_CHAINS     = 5
export SCAN_CHAIN_MAX  = 1600

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)pre_cts.tcl

# LVT buffers take the insertion delay at SS from about 340 to 290 ps
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                 BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -max_skew 25 -apply_ndr half -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW_DIR)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)post_detail_route.tcl
export POST_FILLCELL_TCL     = $(SLICE_FLOW_DIR)post_fillcell.tcl

export SKIP_REPORT_METRICS   = 1

# Slew and load are checked again after routing on the open extractor's
# SPEF, which sign-off also reads, and mended down to these percentages
# below each limit (Creuse-HA implementation, section 1.9)
export EXTRACTED_SLEW_MARGIN = 5
export EXTRACTED_CAP_MARGIN  = 5

export NUM_CORES = 4
