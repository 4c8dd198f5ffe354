# =====================================================================
# tools.mk: tool commands and settings for the build
# =====================================================================

# ---------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------
SYNTHESIS_CMD  := gatesyn
ROUTER_EXE     := /usr/local/bin/laypnr
ROUTER_CMD     := $(ROUTER_EXE) -exit -no_init
EQUIV_CMD      := eqcheck
VIEWER_CMD     := openroad -exit -no_init
SIMULATOR_CMD  := poppy

# Four-state compile-and-run, which fails on an error or assertion
FOURSTATE_SIM  := $(SIMULATOR_CMD) sim --threads 4

# Netlists run from X with the cells' timing off
NETLIST_SIM_OPTIONS := -nospecify

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
CELL_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) of the three thresholds in use
SYNTH_VTS      := LVT RVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),\
                    $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Weak cells as the platform bars them, flops without a scan twin,
# latches, scan flops (swapped in by the layout) and clock gates but ICGx1
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

SYNTH_LEAK_PRICE ?= 0.04
SYNTH_THREADS    ?= 4

# $(call run_synthesis,TOP,FILES,BLACKBOXES,MACRO_LIBS,SDC,OUT_DIR,RESETS)
define run_synthesis
	mkdir -p $(6)
	@echo "synthesis of $(1) into $(6)"
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_BLACKBOXES='$(3)' \
	SYNTH_MACRO_LIBS='$(4)' SYNTH_SDC='$(5)' SYNTH_OUT_DIR='$(6)' SYNTH_RESETS='$(7)' \
	SYNTH_CELL_LIBS='$(strip $(SYNTH_CELL_LIBS))' \
	SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE))' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(SYNTHESIS_CMD) tools/synth.tcl > $(6)/synth.log 2>&1 || (tail -30 $(6)/synth.log; false)
	@grep -E "FLOW-04[0-2]" $(6)/synth.log || true
endef

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------

# The stock flow runs the router in place of OpenROAD. Synthesis is done
# above, so the flow's own netlist and SDC are marked as up to date.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            OPENROAD_EXE=$(ROUTER_EXE) \
            DONT_USE_CELLS='$(strip $(LAYOUT_DONT_USE))'

# Extraction as sign-off makes it, for the repair of slew and load on
# the routed design
export EXTRACTOR_CMD := openroad -exit -no_init

# Timing repair on the extracted routes, sourced by the flow's hook after
# detailed routing
export ROUTED_REPAIR_TCL  := $(abspath tools/routed_repair.tcl)
export ROUTED_HOLD_MARGIN ?= 10

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                   DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# $(call orfs_stage,CONFIG,WORK_HOME,RESULTS,TARGET)
define orfs_stage
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	  -o $(abspath $(3))/1_2_yosys.v -o $(abspath $(3))/1_2_yosys.sdc $(4)
endef

# $(call run_router,SCRIPT,LOG)
define run_router
	$(ROUTER_CMD) $(1) 2>&1 | tee $(2)
endef

# $(call run_viewer,SCRIPT,LOG)
define run_viewer
	QT_QPA_PLATFORM=offscreen $(VIEWER_CMD) $(1) > $(2) 2>&1
endef

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------

# $(call write_reference,TOP,FILES,MACRO_LIBS,REMOVED_PORTS,OUT)
define write_reference
	$(SYNTHESIS_CMD) ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(3),--lib $(lib)) \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(5).findings -o $(5) $(2)
endef

# $(call run_equivalence,FOLDER,JOB)
define run_equivalence
	cd $(1) && $(EQUIV_CMD) --config $(2)
endef
