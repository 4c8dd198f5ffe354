# =====================================================================
# top.mk: layout targets of the creuse_ha top level
# =====================================================================

TOP_CONFIG  := flow/creuse_ha/config.mk
TOP_WORK    := $(BUILD)/creuse_ha
TOP_RESULTS := $(TOP_WORK)/results/asap7/creuse_ha/base
TOP_NETLIST := $(BUILD)/synth/creuse_ha/creuse_ha.v

# Slice views from the slice flow
TOP_SLICE_LEF = $(BUILD)/ha_slice/views/ha_slice.lef

TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(TOP_SLICE_LEF))

.PHONY: place-top top-bumps top-picture clean-top cts-top grt-top route-top finish-top report-top

# ---------------------------------------------------------------------
# Bump list
# ---------------------------------------------------------------------

# Rewritten whenever the outline moves. The grid and sign-off read it.
top-bumps:
	tclsh flow/creuse_ha/bumps.tcl $(TOP_SLICE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef flow/creuse_ha/bumps.toml

# ---------------------------------------------------------------------
# Top layout through placement
# ---------------------------------------------------------------------

# Global placement, then repair and legal placement. The report times
# the legal placement at SS with the slice views. Results are cleared
# first, because make takes the flow's own netlist database as up to
# date while it exists.
place-top: clean-top
	$(call synth_current,creuse_ha)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(creuse_ha_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),$(abspath $(TOP_RESULTS))/3_place.odb)
	TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_STAGE=3_5_place_dp SLICE_LIB=$(abspath $(patsubst %.lef,%_slow.lib,$(TOP_SLICE_LEF))) \
	  $(call run_router,flow/creuse_ha/report_place.tcl,$(TOP_WORK)/place_report.log) > /dev/null
	@sed -n '/^summary/,$$p' $(TOP_WORK)/place_report.log
	@$(MAKE) --no-print-directory top-picture

top-picture:
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(abspath $(TOP_RESULTS))/3_5_place_dp.def \
	PICTURE_FILE=$(abspath $(TOP_WORK))/place.png \
	  $(call run_viewer,flow/creuse_ha/picture.tcl,$(TOP_WORK)/picture.log)

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# ---------------------------------------------------------------------
# Top layout from the placed design to GDS
# ---------------------------------------------------------------------
# Each target starts from the previous stage's database and clears the
# stages after it. The tree step reads the constraints' file afresh,
# because an exception read from an older copy could not be taken back
# when the hook reads them again after the tree.
cts-top:
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(creuse_ha_SDC) $(TOP_RESULTS)/3_place.sdc
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),do-cts)

grt-top:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),do-grt)

route-top:
	rm -f $(TOP_RESULTS)/5_2* $(TOP_RESULTS)/5_3* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish-top:
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),do-finish)
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),$(abspath $(TOP_RESULTS))/6_final.gds)
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(abspath $(TOP_WORK))/final.def \
	PICTURE_FILE=$(abspath $(TOP_WORK))/final.png PICTURE_RESOLUTION=0.412 \
	  $(call run_viewer,flow/common/save_picture.tcl,$(TOP_WORK)/final_picture.log)

# Timing, clock arrivals and size of one stage at SS and FF, such as
# make report-top TOP_STAGE=5_1_grt
TOP_STAGE ?= 4_cts
report-top:
	TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_STAGE=$(TOP_STAGE) SLICE_VIEWS=$(abspath $(BUILD)/ha_slice/views) \
	COMMON_DIR=$(abspath flow/common) TOP_SDC=$(abspath $(creuse_ha_SDC)) \
	  $(call run_router,flow/creuse_ha/report_stage.tcl,$(TOP_WORK)/$(TOP_STAGE)_report.log) > /dev/null
	@sed -n '/^summary/,$$p' $(TOP_WORK)/$(TOP_STAGE)_report.log
