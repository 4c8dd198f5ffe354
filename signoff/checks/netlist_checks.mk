# =====================================================================
# netlist_checks.mk: scan flush, BIST and flat timing on netlists
# =====================================================================

NETCHECKS_DIR    := signoff/checks
NETCHECKS_BUILD  := $(BUILD)/netchecks
NETCHECKS_PYTHON ?= python3
NETCHECKS_CASES  := tests/cases
NETCHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETCHECKS_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Simulator options for a netlist run from X with the cells' timing off
NETLIST_SIM_OPTIONS ?=

.PHONY: netchecks netchecks-negative netchecks-netlists \
        check-scan-flush check-scan-flush-negative scan-flush-level \
        check-bist-netlist check-bist-netlist-negative bist-netlist-level \
        check-flat-timing check-flat-timing-negative flat-timing-corner

netchecks: check-scan-flush check-bist-netlist check-flat-timing

netchecks-negative: check-scan-flush-negative check-bist-netlist-negative check-flat-timing-negative

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------

# Stage of the netlists: synth (synthesis output, no chains), place
# (written from the placed databases, with estimated wires) or final
# (sign-off's layout and parasitics folders).
NETCHECKS_STAGE  ?= place
NETCHECKS_LEVELS ?= ha_slice creuse_ha
NETCHECKS_LEVEL  ?= ha_slice

NETCHECKS_PLACE_DIR := $(NETCHECKS_BUILD)/place

# Sign-off's output folder of a level, build/signoff/NAME by default
NETCHECKS_SIGNOFF_SUFFIX ?=
netchecks_signoff = $(BUILD)/signoff/$(1)$(NETCHECKS_SIGNOFF_SUFFIX)

netchecks_netlist = $(strip \
  $(if $(filter synth,$(NETCHECKS_STAGE)),$(BUILD)/synth/$(1)/$(1).v,\
  $(if $(filter final,$(NETCHECKS_STAGE)),$(call netchecks_signoff,$(1))/layout/final.v,\
  $(NETCHECKS_PLACE_DIR)/$(1).v)))

# A level's netlist and those of its hardened slices
netchecks_netlists = $(call netchecks_netlist,$(1)) \
                     $(if $(filter creuse_ha,$(1)),$(call netchecks_netlist,ha_slice))

# Liberty of one corner: the three thresholds and the SRAMs
netchecks_libs = $(foreach vt,LVT RVT SLVT,\
                   $(wildcard $(NETCHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(NETCHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                              $(NETCHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(NETCHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(NETCHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)) \
                 $(NETCHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
                 $(NETCHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib

NETCHECKS_SLICE_VIEW := $(wildcard $(BUILD)/ha_slice/views/ha_slice_slow.lib)

# The placed netlists are written afresh, with a wire estimate beside
# each, because the layout may have moved since the last check.
netchecks-netlists:
ifeq ($(NETCHECKS_STAGE),place)
	@mkdir -p $(NETCHECKS_PLACE_DIR)
	@for level in $(sort ha_slice $(NETCHECKS_LEVELS)); do \
	  db=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb; \
	  test -f $$db || { echo "FAIL netlists: no placed database $$db"; exit 1; }; \
	  ESTIMATE_DB=$$db ESTIMATE_NETLIST=$(NETCHECKS_PLACE_DIR)/$$level.v \
	  ESTIMATE_SPEF=$(NETCHECKS_PLACE_DIR)/$$level.spef \
	  ESTIMATE_LIBS='$(strip $(call netchecks_libs,SS) $(NETCHECKS_SLICE_VIEW))' \
	  ESTIMATE_RC=$(NETCHECKS_PLATFORM)/setRC.tcl \
	    $(ROUTER_CMD) $(NETCHECKS_DIR)/flat_timing_estimate.tcl > $(NETCHECKS_PLACE_DIR)/$$level.log 2>&1 \
	    || { tail -5 $(NETCHECKS_PLACE_DIR)/$$level.log; echo "FAIL netlists: $$level not written"; exit 1; }; \
	done
else
	@true
endif

# ---------------------------------------------------------------------
# Simulation inputs
# ---------------------------------------------------------------------

# The kit models RVT cells only, so LVT and SLVT shims call them
NETCHECKS_CELL_DIR    ?= $(NETCHECKS_PLATFORM)/verilog/stdcell
NETCHECKS_CELL_MODELS  = $(wildcard $(NETCHECKS_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
NETCHECKS_SHIMS       := $(NETCHECKS_BUILD)/cell_shims.v
NETCHECKS_SRAMS       := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

$(NETCHECKS_SHIMS): $(NETCHECKS_DIR)/scan_flush_cells.py
	@mkdir -p $(@D)
	@$(NETCHECKS_PYTHON) $(NETCHECKS_DIR)/scan_flush_cells.py --out $@ $(NETCHECKS_CELL_MODELS)

# $(call netchecks_files,LIST,SRAMS,NETLISTS,BENCH)
netchecks_name = $(subst _,-,$(patsubst tb/%_tb.sv,check-%,$(1)))

define netchecks_files
	@test -n "$(FOURSTATE_SIM)" || { echo "FAIL $(call netchecks_name,$(4)): FOURSTATE_SIM is not set"; false; }
	@for file in $(NETCHECKS_CELL_DIR)/empty.v $(2) $(3); do \
	  test -f $$file || { echo "FAIL $(call netchecks_name,$(4)): no file $$file"; exit 1; }; \
	done
	@printf '%s\n' $(NETCHECKS_CELL_MODELS) $(NETCHECKS_CELL_DIR)/empty.v $(NETCHECKS_SHIMS) \
	  $(2) $(3) $(4) > $(1)
endef

netchecks_define = $(if $(filter creuse_ha,$(1)),-D$(2)_TOP)

# ---------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------
SCAN_FLUSH_DIR = $(NETCHECKS_BUILD)/scan_flush/$(NETCHECKS_STAGE)/$(NETCHECKS_LEVEL)

check-scan-flush: netchecks-netlists $(NETCHECKS_SHIMS)
	@status=0; \
	for level in $(NETCHECKS_LEVELS); do \
	  $(NETCHECKS_MAKE) scan-flush-level NETCHECKS_LEVEL=$$level || status=1; \
	done; \
	exit $$status

# Trace the chains, then shift through them
scan-flush-level:
	@mkdir -p $(SCAN_FLUSH_DIR)
	$(call netchecks_files,$(SCAN_FLUSH_DIR)/files.f,$(NETCHECKS_SRAMS),$(call netchecks_netlists,$(NETCHECKS_LEVEL)),tb/scan_flush_tb.sv)
	@$(NETCHECKS_PYTHON) $(NETCHECKS_DIR)/scan_flush.py --top $(NETCHECKS_LEVEL) --table $(SCAN_FLUSH_DIR)/chains.txt \
	  $(call netchecks_netlists,$(NETCHECKS_LEVEL)) > $(SCAN_FLUSH_DIR)/trace.log; \
	  status=$$?; \
	  tail -1 $(SCAN_FLUSH_DIR)/trace.log; \
	  test $$status -eq 0
	@$(FOURSTATE_SIM) -f $(SCAN_FLUSH_DIR)/files.f --top scan_flush_tb $(NETLIST_SIM_OPTIONS) \
	  $(call netchecks_define,$(NETCHECKS_LEVEL),SCAN_FLUSH) +chains=$(SCAN_FLUSH_DIR)/chains.txt \
	  > $(SCAN_FLUSH_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -oE "(PASS|FAIL) check-scan-flush:.*" $(SCAN_FLUSH_DIR)/sim.log); \
	  echo "$${result:-FAIL check-scan-flush: no result in $(SCAN_FLUSH_DIR)/sim.log} ($(NETCHECKS_LEVEL), $(NETCHECKS_STAGE))"; \
	  test $$status -eq 0 && grep -q "^PASS check-scan-flush" $(SCAN_FLUSH_DIR)/sim.log

# The slice with one SI pin left open must fail in the trace, and in
# the shift run with the good netlist's chain table.
SCAN_FLUSH_BAD_DIR := $(NETCHECKS_BUILD)/scan_flush_bad

check-scan-flush-negative: netchecks-netlists $(NETCHECKS_SHIMS)
	@rm -rf $(SCAN_FLUSH_BAD_DIR) && mkdir -p $(SCAN_FLUSH_BAD_DIR)
	@$(NETCHECKS_PYTHON) $(NETCHECKS_DIR)/scan_flush.py --top ha_slice --table $(SCAN_FLUSH_BAD_DIR)/good_chains.txt \
	  $(call netchecks_netlist,ha_slice) > $(SCAN_FLUSH_BAD_DIR)/good_trace.log
	@$(NETCHECKS_PYTHON) $(NETCHECKS_DIR)/scan_flush_break.py $(call netchecks_netlist,ha_slice) \
	  $(SCAN_FLUSH_BAD_DIR)/ha_slice.v
	$(call netchecks_files,$(SCAN_FLUSH_BAD_DIR)/files.f,$(NETCHECKS_SRAMS),$(SCAN_FLUSH_BAD_DIR)/ha_slice.v,tb/scan_flush_tb.sv)
	@! $(NETCHECKS_PYTHON) $(NETCHECKS_DIR)/scan_flush.py --top ha_slice --table $(SCAN_FLUSH_BAD_DIR)/chains.txt \
	  $(SCAN_FLUSH_BAD_DIR)/ha_slice.v > $(SCAN_FLUSH_BAD_DIR)/trace.log
	@grep -E "^FAIL check-scan-flush: chain [0-9]+ breaks after" $(SCAN_FLUSH_BAD_DIR)/trace.log
	@! $(FOURSTATE_SIM) -f $(SCAN_FLUSH_BAD_DIR)/files.f --top scan_flush_tb $(NETLIST_SIM_OPTIONS) \
	  +chains=$(SCAN_FLUSH_BAD_DIR)/good_chains.txt > $(SCAN_FLUSH_BAD_DIR)/sim.log 2>&1
	@grep -oE "FAIL check-scan-flush: [0-9]+ of [0-9]+ chains.*" $(SCAN_FLUSH_BAD_DIR)/sim.log
	@echo "PASS check-scan-flush-negative: the open SI pin was found by the trace and by the shift run"

# ---------------------------------------------------------------------
# Memory BIST on netlists
# ---------------------------------------------------------------------
BIST_NETLIST_DIR = $(NETCHECKS_BUILD)/bist_netlist/$(NETCHECKS_STAGE)/$(NETCHECKS_LEVEL)

check-bist-netlist: netchecks-netlists $(NETCHECKS_SHIMS)
	@status=0; \
	for level in $(NETCHECKS_LEVELS); do \
	  $(NETCHECKS_MAKE) bist-netlist-level NETCHECKS_LEVEL=$$level || status=1; \
	done; \
	exit $$status

BIST_NETLIST_SRAMS ?= $(NETCHECKS_SRAMS)

bist-netlist-level:
	@mkdir -p $(BIST_NETLIST_DIR)
	$(call netchecks_files,$(BIST_NETLIST_DIR)/files.f,$(BIST_NETLIST_SRAMS),$(call netchecks_netlists,$(NETCHECKS_LEVEL)),tb/bist_netlist_tb.sv)
	@$(FOURSTATE_SIM) -f $(BIST_NETLIST_DIR)/files.f --top bist_netlist_tb $(NETLIST_SIM_OPTIONS) \
	  $(call netchecks_define,$(NETCHECKS_LEVEL),BIST_NETLIST) > $(BIST_NETLIST_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -oE "(PASS|FAIL) check-bist-netlist:.*" $(BIST_NETLIST_DIR)/sim.log); \
	  echo "$${result:-FAIL check-bist-netlist: no result in $(BIST_NETLIST_DIR)/sim.log} ($(NETCHECKS_LEVEL), $(NETCHECKS_STAGE))"; \
	  test $$status -eq 0 && grep -q "^PASS check-bist-netlist" $(BIST_NETLIST_DIR)/sim.log

# A copy of the way model with one stuck bit must make bist_fail rise
BIST_NETLIST_BAD_DIR := $(NETCHECKS_BUILD)/bist_netlist_bad

check-bist-netlist-negative: netchecks-netlists $(NETCHECKS_SHIMS)
	@rm -rf $(BIST_NETLIST_BAD_DIR) && mkdir -p $(BIST_NETLIST_BAD_DIR)
	@sed -f $(NETCHECKS_CASES)/bist_stuck_bit.sed tb/models/fakeram_256x64.sv > $(BIST_NETLIST_BAD_DIR)/fakeram_256x64.sv
	@! cmp -s tb/models/fakeram_256x64.sv $(BIST_NETLIST_BAD_DIR)/fakeram_256x64.sv
	$(call netchecks_files,$(BIST_NETLIST_BAD_DIR)/files.f,$(BIST_NETLIST_BAD_DIR)/fakeram_256x64.sv tb/models/fakeram_256x128.sv,$(call netchecks_netlists,$(NETCHECKS_LEVEL)),tb/bist_netlist_tb.sv)
	@! $(FOURSTATE_SIM) -f $(BIST_NETLIST_BAD_DIR)/files.f --top bist_netlist_tb $(NETLIST_SIM_OPTIONS) \
	  $(call netchecks_define,$(NETCHECKS_LEVEL),BIST_NETLIST) > $(BIST_NETLIST_BAD_DIR)/sim.log 2>&1
	@grep -oE "FAIL check-bist-netlist: bist_fail 0*1[01]* after .*" $(BIST_NETLIST_BAD_DIR)/sim.log
	@echo "PASS check-bist-netlist-negative: the stuck bit raised bist_fail ($(NETCHECKS_LEVEL), $(NETCHECKS_STAGE))"

# ---------------------------------------------------------------------
# Flat timing of the top
# ---------------------------------------------------------------------

# Before routing the clocks are ideal and the wires estimated from the
# placement; after it the clocks are propagated and the SPEF is the
# sign-off's own extraction.
FLAT_SLICES     := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CORNER     ?= SS
FLAT_TIMING_DIR  = $(NETCHECKS_BUILD)/flat_timing/$(NETCHECKS_STAGE)
FLAT_LEFS       := $(NETCHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(NETCHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(NETCHECKS_PLATFORM)/lef/fakeram_256x64.lef $(NETCHECKS_PLATFORM)/lef/fakeram_256x128.lef

flat_spef = $(if $(filter final,$(NETCHECKS_STAGE)),$(call netchecks_signoff,$(1))/parasitics/$(2).spef,$(NETCHECKS_PLACE_DIR)/$(1).spef)
FLAT_SPEFS = . $(call flat_spef,creuse_ha,$(FLAT_CORNER)) \
             $(foreach slice,$(FLAT_SLICES),$(slice) $(call flat_spef,ha_slice,$(FLAT_CORNER)))
FLAT_CLOCKS = $(if $(filter final,$(NETCHECKS_STAGE)),propagated,ideal)
FLAT_SRAMS  ?= fakeram_256x64 fakeram_256x128

# Both levels' netlists are written afresh, whatever the levels asked
check-flat-timing:
	@$(NETCHECKS_MAKE) netchecks-netlists NETCHECKS_LEVELS="ha_slice creuse_ha"
	@status=0; \
	$(NETCHECKS_MAKE) flat-timing-corner FLAT_CORNER=SS FLAT_ROLE=slow FLAT_CHECKS="setup hold" || status=1; \
	$(NETCHECKS_MAKE) flat-timing-corner FLAT_CORNER=FF FLAT_ROLE=fast FLAT_CHECKS=hold || status=1; \
	exit $$status

flat-timing-corner:
	@mkdir -p $(FLAT_TIMING_DIR)
	@FLAT_CORNER=$(FLAT_CORNER) FLAT_ROLE=$(FLAT_ROLE) FLAT_TOP=creuse_ha \
	FLAT_NETLISTS='$(call netchecks_netlists,creuse_ha)' FLAT_LEFS='$(FLAT_LEFS)' \
	FLAT_LIBS='$(strip $(call netchecks_libs,$(FLAT_CORNER)))' FLAT_SDC=constraints/creuse_ha.sdc FLAT_MODE=func \
	FLAT_SPEFS='$(strip $(FLAT_SPEFS))' FLAT_CHECKS='$(FLAT_CHECKS)' FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_BLOCK=ha_slice FLAT_BLOCK_COUNT=$(words $(FLAT_SLICES)) FLAT_SRAMS='$(FLAT_SRAMS)' \
	  $(ROUTER_CMD) $(NETCHECKS_DIR)/flat_timing.tcl > $(FLAT_TIMING_DIR)/$(FLAT_CORNER).log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E "^(PASS|FAIL) check-flat-timing" $(FLAT_TIMING_DIR)/$(FLAT_CORNER).log); \
	  echo "$${result:-FAIL check-flat-timing $(FLAT_CORNER): no result in $(FLAT_TIMING_DIR)/$(FLAT_CORNER).log} ($(NETCHECKS_STAGE))"; \
	  test $$status -eq 0 && grep -q "^PASS check-flat-timing" $(FLAT_TIMING_DIR)/$(FLAT_CORNER).log

# A slice copy whose parasitics are missing must stop the run
check-flat-timing-negative:
	@$(NETCHECKS_MAKE) netchecks-netlists NETCHECKS_LEVELS="ha_slice creuse_ha"
	@! $(NETCHECKS_MAKE) flat-timing-corner FLAT_CORNER=SS FLAT_ROLE=slow FLAT_CHECKS=setup \
	  FLAT_TIMING_DIR=$(NETCHECKS_BUILD)/flat_timing_bad \
	  FLAT_SPEFS='$(subst u_slice2 $(call flat_spef,ha_slice,SS),u_slice2 $(NETCHECKS_BUILD)/missing.spef,$(strip $(FLAT_SPEFS)))' \
	  > $(NETCHECKS_BUILD)/flat_timing_bad.log 2>&1
	@grep -oE "FAIL check-flat-timing SS: no parasitics for u_slice2: .*" $(NETCHECKS_BUILD)/flat_timing_bad.log
	@echo "PASS check-flat-timing-negative: the missing slice parasitics stopped the run"
	@! $(NETCHECKS_MAKE) flat-timing-corner FLAT_CORNER=SS FLAT_ROLE=slow FLAT_CHECKS=setup \
	  FLAT_TIMING_DIR=$(NETCHECKS_BUILD)/flat_timing_bad FLAT_SRAMS=fakeram_256x128 \
	  > $(NETCHECKS_BUILD)/flat_timing_bad_sram.log 2>&1
	@grep -oE "FAIL check-flat-timing SS: .* is a fakeram_256x64, which takes no SRAM margin" $(NETCHECKS_BUILD)/flat_timing_bad_sram.log
	@echo "PASS check-flat-timing-negative: a directory SRAM without its margin stopped the run"
