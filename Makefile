# =====================================================================
# Makefile: synthesis, layout and checks of Creuse-HA
# =====================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    := build
LEVEL    ?= ha_slice
SIGNOFF  := signoff
CORES    ?= 4

include tools/tools.mk
include signoff/checks/checks.mk
include signoff/checks/netlist_checks.mk
-include flow/creuse_ha/top.mk
-include model/model.mk

.PHONY: help synth synth-summary place-slice route-slice slice slice-checks slice-views \
        ci ci-flow equiv-ci early bench clean-slice

help:
	@echo "make synth LEVEL=ha_slice|creuse_ha   synthesis of one level"
	@echo "make place-slice                      ha_slice through placement"
	@echo "make route-slice                      placed ha_slice through routing to GDS"
	@echo "make slice                            ha_slice from synthesis to GDS and views"
	@echo "make slice-views                      LEF and Liberty of the routed ha_slice"
	@echo "make ci-flow                          synthesis, placement and checks of ha_slice"
	@echo "make equiv-ci                          placed ha_slice netlist against the RTL"
	@echo "make early                            early sign-off of every level"
	@echo "make bench                            sign-off's design and bench checks of the top"
	@echo "make ci                               the continuous-integration sequence"
	@echo "make gds                              both levels from synthesis to GDS"
	@echo "make views                            hand-off views of both levels"
	@echo "make signoff                          clean rebuild, sign-off and own checks"
	@echo "make model                            the protocol models (outside CI)"

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

# Each level's files are those of its design description for sign-off
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

MACRO_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slice
ha_slice_FILES      ?= $(call design_files,ha_slice)
ha_slice_BLACKBOXES ?=
ha_slice_RESETS     ?= rst
ha_slice_MACRO_LIBS ?= $(MACRO_LIB_DIR)/fakeram_256x64.lib
ha_slice_SDC        ?= constraints/ha_slice.sdc

# Top, with every slice as the hardened block
SLICE_VIEW_LIB        ?= $(BUILD)/ha_slice/views/ha_slice_slow.lib
creuse_ha_FILES       ?= $(call design_files,creuse_ha)
creuse_ha_BLACKBOXES  ?= ha_slice
creuse_ha_RESETS      ?= rst_n reg_rst_n
creuse_ha_MACRO_LIBS  ?= $(MACRO_LIB_DIR)/fakeram_256x128.lib $(wildcard $(SLICE_VIEW_LIB))
creuse_ha_SDC         ?= constraints/creuse_ha.sdc

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
SYNTH_DIR = $(BUILD)/synth/$(LEVEL)

synth:
	$(call run_synthesis,$(LEVEL),$($(LEVEL)_FILES),$($(LEVEL)_BLACKBOXES),$($(LEVEL)_MACRO_LIBS),$($(LEVEL)_SDC),$(SYNTH_DIR),$($(LEVEL)_RESETS))
	sha256sum $(call synth_inputs,$(LEVEL)) > $(SYNTH_DIR)/inputs.sha256
	@$(MAKE) --no-print-directory synth-summary LEVEL=$(LEVEL)

# Inputs of a level's synthesis. The top's includes the slice's timing
# view once it exists, so a netlist synthesized before the slice's
# latest view is refused by the placement below.
synth_inputs = $($(1)_FILES) $($(1)_MACRO_LIBS) $($(1)_SDC)

# $(call synth_current,LEVEL): stop unless the netlist was synthesized
# from the inputs as they are now
define synth_current
	@sha256sum $(call synth_inputs,$(1)) | cmp -s - $(BUILD)/synth/$(1)/inputs.sha256 || \
	  { echo "the $(1) netlist is older than its inputs: make synth LEVEL=$(1)"; exit 1; }
endef

synth-summary:
	@tclsh flow/common/netlist_summary.tcl $(SYNTH_DIR)/$(LEVEL).v $(LEVEL) | tee $(SYNTH_DIR)/summary.txt

# ---------------------------------------------------------------------
# Slice layout through placement
# ---------------------------------------------------------------------
SLICE_CONFIG  := flow/ha_slice/config.mk
SLICE_WORK    := $(BUILD)/ha_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/ha_slice/base
SLICE_NETLIST := $(BUILD)/synth/ha_slice/ha_slice.v

place-slice: clean-slice
	$(call synth_current,ha_slice)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(ha_slice_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs_stage,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_RESULTS),place)
	cp $(SLICE_RESULTS)/3_5_place_dp.def $(SLICE_WORK)/place.def
	SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(ha_slice_SDC) \
	  $(call run_router,flow/common/report_stage.tcl,$(SLICE_WORK)/place_report.log) > /dev/null
	@sed -n '/^summary/,$$p' $(SLICE_WORK)/place_report.log
	PICTURE_DEF=$(SLICE_WORK)/place.def PICTURE_FILE=$(SLICE_WORK)/place.png \
	PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(call run_viewer,flow/common/save_picture.tcl,$(SLICE_WORK)/picture.log)

# Checks on the placed slice: constraints, macros and supplies
slice-checks:
	STAGE_SDC=$(ha_slice_SDC) STAGE_DB=$(SLICE_RESULTS)/3_place.odb \
	STAGE_MACRO_LIBS='$(ha_slice_MACRO_LIBS)' STAGE_TARGETS=flow/ha_slice/targets.tcl \
	  $(call run_router,flow/common/check_stage.tcl,$(SLICE_WORK)/checks.log) > /dev/null
	@! grep -E "^(FAIL|\[WARNING STA-[0-9]+\].*not found)" $(SLICE_WORK)/checks.log
	@grep -E "^PASS" $(SLICE_WORK)/checks.log
	@grep -q "^checks failed: 0$$" $(SLICE_WORK)/checks.log

# ---------------------------------------------------------------------
# Slice layout from placement to GDS
# ---------------------------------------------------------------------
SLICE_STAGES := 4_cts 5_1_grt 6_final

route-slice:
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(call orfs_stage,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_RESULTS),finish)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds
	for stage in $(SLICE_STAGES); do \
	  SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(ha_slice_SDC) STAGE_NAME=$$stage \
	    $(call run_router,flow/common/report_stage.tcl,$(SLICE_WORK)/$${stage}_report.log) > /dev/null || exit 1; \
	  sed -n '/^summary/,$$p' $(SLICE_WORK)/$${stage}_report.log; \
	done
	PICTURE_DEF=$(SLICE_WORK)/final.def PICTURE_FILE=$(SLICE_WORK)/final.png PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(call run_viewer,flow/common/save_picture.tcl,$(SLICE_WORK)/picture.log)

slice:
	$(MAKE) ci-flow
	$(MAKE) route-slice
	$(MAKE) slice-views

# Views for the top from the routed slice, one corner per session
SLICE_VIEWS := $(SLICE_WORK)/views

slice-views:
	mkdir -p $(SLICE_VIEWS)
	for corner in SS TT FF; do \
	  SLICE_VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) VIEW_DESIGN=ha_slice \
	  STAGE_SDC=$(ha_slice_SDC) STAGE_DB=$(SLICE_RESULTS)/6_final.odb \
	  STAGE_MACRO_LIBS='$(ha_slice_MACRO_LIBS)' \
	    $(call run_router,flow/common/write_views.tcl,$(SLICE_VIEWS)/$$corner.log) > /dev/null || exit 1; \
	done
	ls $(SLICE_VIEWS)

ci-flow:
	$(MAKE) synth LEVEL=ha_slice
	$(MAKE) place-slice
	$(MAKE) slice-checks

clean-slice:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/objects $(SLICE_WORK)/reports

# ---------------------------------------------------------------------
# Equivalence of the placed slice against the RTL
# ---------------------------------------------------------------------
# The checker refuses paths through a link, and the build folder may be one
BUILD_REAL = $(shell mkdir -p $(BUILD) && realpath $(BUILD))
EQUIV_DIR  = $(BUILD_REAL)/ha_slice/equiv

equiv-ci:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	STAGE_DB=$(SLICE_RESULTS)/3_place.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/ha_slice.v \
	  $(call run_router,flow/common/write_equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log) > /dev/null
	$(call write_reference,ha_slice,$(ha_slice_FILES),$(ha_slice_MACRO_LIBS),scan_out,$(EQUIV_DIR)/in/ref.v)
	cp -r $(BUILD_REAL)/synth/ha_slice/stages $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_job.tcl $(EQUIV_DIR)/job.yaml ha_slice rst \
	  "$(strip $(SYNTH_CELL_LIBS) $(ha_slice_MACRO_LIBS))"
	$(call run_equivalence,$(EQUIV_DIR),job.yaml)

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------
# The slice is judged on its placed DEF, the top on its netlist
early: sram-views
	test -f $(SLICE_WORK)/place.def || $(MAKE) ci-flow
	test -f $(BUILD)/synth/creuse_ha/creuse_ha.v || $(MAKE) synth LEVEL=creuse_ha
	$(SIGNOFF) run signoff/ha_slice.toml --early $(SLICE_WORK)/place.def \
	  --out $(BUILD)/signoff/ha_slice.early -j $(CORES)
	$(SIGNOFF) run signoff/creuse_ha.toml --early $(BUILD)/synth/creuse_ha/creuse_ha.v \
	  --out $(BUILD)/signoff/creuse_ha.early -j $(CORES)

bench: sram-views
	$(SIGNOFF) run signoff/creuse_ha.toml --only lock,design,bench --out $(BUILD)/signoff/creuse_ha.bench -j $(CORES)

# SRAM Liberty copies without power groups, for every sign-off run
SRAM_VIEWS := $(BUILD)/views/fakeram_256x64.lib $(BUILD)/views/fakeram_256x128.lib

sram-views: $(SRAM_VIEWS)

$(BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/common/strip_sram_power.py
	mkdir -p $(dir $@)
	python3 flow/common/strip_sram_power.py $< $@

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
# The sign-off's own checks of the RTL and bench, the slice through
# placement with its equivalence, early sign-off of both levels, and the
# project's checks that need no routed layout.
# The bench's checks run beside the layout steps, to keep CI near 20
# minutes; either side failing fails the whole.
CI_SIGNOFF_LOG = $(BUILD)/signoff/creuse_ha.ci.log

ci: sram-views
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/creuse_ha.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/creuse_ha.ci -j $(CORES) > $(CI_SIGNOFF_LOG) 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) ci-flow && $(MAKE) equiv-ci && $(MAKE) early && \
	$(MAKE) check-xprop check-xprop-negative check-targets-ci check-targets-negative || status=1; \
	wait $$bench || status=1; \
	cat $(CI_SIGNOFF_LOG); \
	exit $$status

# ---------------------------------------------------------------------
# Both levels to GDS, hand-off views and the full sign-off
# ---------------------------------------------------------------------
.PHONY: top gds views signoff signoff-levels own-checks

top:
	$(MAKE) synth LEVEL=creuse_ha
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) grt-top
	$(MAKE) route-top
	$(MAKE) finish-top

gds: slice top

# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level. The
# top's timing views take the slice view of the same corner, each corner
# in a session of its own.
HANDOFF := $(BUILD)/handoff

views: sram-views
	mkdir -p $(HANDOFF)/ha_slice $(HANDOFF)/creuse_ha
	cp $(SLICE_WORK)/final.gds $(HANDOFF)/ha_slice/ha_slice.gds
	cp $(SLICE_VIEWS)/ha_slice.lef $(SLICE_VIEWS)/ha_slice_*.lib $(HANDOFF)/ha_slice/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/ha_slice/ha_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/ha_slice/ha_slice.spef
	cp $(ha_slice_SDC) $(HANDOFF)/ha_slice/ha_slice.sdc
	for corner in SS:slow TT:typ FF:fast; do \
	  SLICE_VIEW_CORNER=$${corner%%:*} VIEW_DIR=$(HANDOFF)/creuse_ha VIEW_DESIGN=creuse_ha \
	  STAGE_SDC=$(creuse_ha_SDC) STAGE_DB=$(TOP_RESULTS)/6_final.odb \
	  STAGE_MACRO_LIBS='$(BUILD)/views/fakeram_256x128.lib $(SLICE_VIEWS)/ha_slice_'$${corner##*:}'.lib' \
	    $(call run_router,flow/common/write_views.tcl,$(HANDOFF)/creuse_ha/$${corner%%:*}.log) > /dev/null || exit 1; \
	done
	cp $(TOP_WORK)/final.gds $(HANDOFF)/creuse_ha/creuse_ha.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/creuse_ha/creuse_ha.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/creuse_ha/creuse_ha.spef
	cp $(creuse_ha_SDC) $(HANDOFF)/creuse_ha/creuse_ha.sdc
	ls -l $(HANDOFF)/*

# Every level from a clean build to GDS, the sign-off of each level
# (slice first, since the top's levels check reads its verdict), and
# the project's own checks on the final netlists.
signoff-levels: sram-views
	$(SIGNOFF) run signoff/ha_slice.toml --out $(BUILD)/signoff/ha_slice -j $(CORES)
	$(SIGNOFF) run signoff/creuse_ha.toml --out $(BUILD)/signoff/creuse_ha -j $(CORES)

own-checks:
	$(MAKE) check-xprop check-targets check-slvt \
	  SLVT_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLVT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v
	$(MAKE) power-windows check-power-ratio
	$(MAKE) check-ir-maps
	$(MAKE) netchecks NETCHECKS_STAGE=final

signoff:
	rm -rf $(BUILD)/synth $(SLICE_WORK) $(TOP_WORK)
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) signoff-levels
	$(MAKE) own-checks
