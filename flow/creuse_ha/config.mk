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

# Signals stay on M7 and below. M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)post_detail_place.tcl

export NUM_CORES = 4
