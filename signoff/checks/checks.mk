# =====================================================================
# checks.mk: make targets of the project's own checks
# =====================================================================

CHECKS_DIR   := signoff/checks
CHECKS_BUILD := $(BUILD)/checks
CHECK_CASES  := tests/cases
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad -exit -no_init

.PHONY: checks checks-negative check-targets-ci \
        check-xprop check-xprop-negative \
        check-targets check-targets-negative \
        check-slvt check-slvt-negative \
        check-power-ratio check-power-ratio-negative power-windows \
        check-ir-maps check-ir-maps-negative

checks: check-xprop check-targets check-slvt check-power-ratio check-ir-maps

checks-negative: check-xprop-negative check-targets-negative check-slvt-negative \
                 check-power-ratio-negative check-ir-maps-negative

# ---------------------------------------------------------------------
# Four-state run of the top
# ---------------------------------------------------------------------

# FOURSTATE_SIM is the simulator's compile-and-run command, which takes
# -f LIST and --top NAME and exits non-zero on $error.
XPROP_CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_SOURCES     = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^[[:space:]]*$$/d' rtl/files.f) \
                    $(wildcard tb/models/*.sv) $(XPROP_CELL_MODEL) tb/xcheck_tb.sv
XPROP_BAD_DIR    := $(CHECKS_BUILD)/xprop_bad

check-xprop:
	@test -n "$(FOURSTATE_SIM)" || { echo "FAIL check-xprop: FOURSTATE_SIM is not set"; false; }
	@test -f $(XPROP_CELL_MODEL) || { echo "FAIL check-xprop: no cell model $(XPROP_CELL_MODEL)"; false; }
	@mkdir -p $(CHECKS_BUILD)
	@printf '%s\n' $(XPROP_SOURCES) > $(CHECKS_BUILD)/xprop.f
	@$(FOURSTATE_SIM) -f $(CHECKS_BUILD)/xprop.f --top xcheck_tb > $(CHECKS_BUILD)/xprop.log 2>&1; \
	  status=$$?; \
	  grep -E "^(unknown|traffic):" $(CHECKS_BUILD)/xprop.log | head -12; \
	  grep -oE "(PASS|FAIL) check-xprop:.*" $(CHECKS_BUILD)/xprop.log || echo "FAIL check-xprop: no result in $(CHECKS_BUILD)/xprop.log"; \
	  test $$status -eq 0 && grep -q "^PASS check-xprop" $(CHECKS_BUILD)/xprop.log

# The same run on a copy of the RTL whose memory request valid has lost
# its reset term, which must fail.
check-xprop-negative:
	@test -n "$(FOURSTATE_SIM)" || { echo "FAIL check-xprop-negative: FOURSTATE_SIM is not set"; false; }
	@rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)/rtl/top
	@cp rtl/top/mem_port.sv $(XPROP_BAD_DIR)/rtl/top/mem_port.sv
	@patch --quiet -d $(XPROP_BAD_DIR) -p1 < $(CHECK_CASES)/xprop_no_reset.patch
	@printf '%s\n' $(XPROP_SOURCES) | sed 's:^rtl/top/mem_port.sv$$:$(XPROP_BAD_DIR)/rtl/top/mem_port.sv:' \
	  > $(XPROP_BAD_DIR)/xprop.f
	@grep -q "^$(XPROP_BAD_DIR)/rtl/top/mem_port.sv$$" $(XPROP_BAD_DIR)/xprop.f
	@if $(FOURSTATE_SIM) -f $(XPROP_BAD_DIR)/xprop.f --top xcheck_tb > $(XPROP_BAD_DIR)/xprop.log 2>&1; then \
	  echo "FAIL check-xprop-negative: the run without the reset term passed"; false; \
	elif grep -q "FAIL check-xprop:" $(XPROP_BAD_DIR)/xprop.log; then \
	  grep -oE "FAIL check-xprop:.*" $(XPROP_BAD_DIR)/xprop.log; \
	  echo "PASS check-xprop-negative: the missing reset term was found"; \
	else \
	  tail -5 $(XPROP_BAD_DIR)/xprop.log; \
	  echo "FAIL check-xprop-negative: the run failed without a FAIL line"; false; \
	fi

# ---------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ---------------------------------------------------------------------
CHECKS_LEF_DIR    ?= $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_LEFS  := $(foreach vt,R L SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TARGETS_SLICE_DEF ?= $(BUILD)/ha_slice/place.def
TARGETS_TOP_DEF   ?= $(BUILD)/creuse_ha/results/asap7/creuse_ha/base/3_5_place_dp.def
TARGETS_SLICE_LEF ?= $(firstword $(wildcard $(BUILD)/ha_slice/views/ha_slice.lef) \
                                 $(BUILD)/creuse_ha/placeholder/ha_slice.lef)
TARGETS_SLICE_LEFS = $(foreach lef,$(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeram_256x64.lef,--lef $(lef))
TARGETS_TOP_LEFS   = $(TARGETS_SLICE_LEFS) --lef $(CHECKS_LEF_DIR)/fakeram_256x128.lef \
                     --lef $(TARGETS_SLICE_LEF)

check-targets:
	@status=0; \
	$(CHECKS_PYTHON) $(CHECKS_DIR)/check_targets.py ha_slice --def $(TARGETS_SLICE_DEF) \
	  --config flow/ha_slice/config.mk $(TARGETS_SLICE_LEFS) || status=1; \
	$(CHECKS_PYTHON) $(CHECKS_DIR)/check_targets.py creuse_ha --def $(TARGETS_TOP_DEF) \
	  --slice-def $(TARGETS_SLICE_DEF) --config flow/creuse_ha/config.mk $(TARGETS_TOP_LEFS) || status=1; \
	exit $$status

# CI places only the slice
check-targets-ci:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/check_targets.py ha_slice --def $(TARGETS_SLICE_DEF) \
	  --config flow/ha_slice/config.mk $(TARGETS_SLICE_LEFS)

# A hand-written slice and top that miss every target they hold
TARGETS_SLICE_MISSES := utilization|macro orientation|keep-outs|pin sides|routing layers|scan chains
TARGETS_TOP_MISSES   := slice abstract|macro orientation|slice channels|routing layers|aspect ratio

check-targets-negative:
	@mkdir -p $(CHECKS_BUILD)
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_targets.py ha_slice --def $(CHECK_CASES)/targets_bad_slice.def \
	  --config $(CHECK_CASES)/targets_bad_slice_config.mk \
	  --lef $(CHECKS_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(CHECKS_LEF_DIR)/fakeram_256x64.lef \
	  > $(CHECKS_BUILD)/targets_bad_slice.log
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_targets.py creuse_ha --def $(CHECK_CASES)/targets_bad_top.def \
	  --slice-def $(CHECK_CASES)/targets_bad_slice.def --config $(CHECK_CASES)/targets_bad_top_config.mk \
	  --lef $(CHECKS_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(CHECKS_LEF_DIR)/fakeram_256x64.lef \
	  --lef $(CHECKS_LEF_DIR)/fakeram_256x128.lef --lef $(CHECK_CASES)/targets_slice.lef \
	  > $(CHECKS_BUILD)/targets_bad_top.log
	@cat $(CHECKS_BUILD)/targets_bad_slice.log $(CHECKS_BUILD)/targets_bad_top.log
	@test $$(grep -cE "^FAIL ha_slice ($(TARGETS_SLICE_MISSES)):" $(CHECKS_BUILD)/targets_bad_slice.log) -eq 6
	@test $$(grep -cE "^FAIL creuse_ha ($(TARGETS_TOP_MISSES)):" $(CHECKS_BUILD)/targets_bad_top.log) -eq 5
	@echo "PASS check-targets-negative: every planted fault was found"

# ---------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------
SLVT_SLICE_NETLIST ?= $(BUILD)/synth/ha_slice/ha_slice.v
SLVT_TOP_NETLIST   ?= $(BUILD)/synth/creuse_ha/creuse_ha.v

check-slvt:
	@$(CHECKS_PYTHON) $(CHECKS_DIR)/check_slvt.py --slice $(SLVT_SLICE_NETLIST) --top $(SLVT_TOP_NETLIST)

check-slvt-negative:
	@mkdir -p $(CHECKS_BUILD)
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_slvt.py --slice $(CHECK_CASES)/slvt_bad_slice.v \
	  --top $(CHECK_CASES)/slvt_bad_top.v > $(CHECKS_BUILD)/slvt_bad.log
	@grep "^FAIL check-slvt: 69.2% SLVT" $(CHECKS_BUILD)/slvt_bad.log
	@echo "PASS check-slvt-negative: the SLVT-heavy netlist was refused"

# ---------------------------------------------------------------------
# Idle against full-load power
# ---------------------------------------------------------------------

# report_power tables in watts over the bench's two windows; an entry
# FILE@N counts a report N times, as for one slice standing for four.
POWER_FULL_REPORTS ?= $(BUILD)/signoff/ha_slice.power_full/report.json@4 \
                      $(BUILD)/signoff/creuse_ha.power_full/report.json
POWER_IDLE_REPORTS ?= $(BUILD)/signoff/ha_slice.power_idle/report.json@4 \
                      $(BUILD)/signoff/creuse_ha.power_idle/report.json

# The sign-off's power check over each window of the workload, each
# level in a run of its own
power-windows:
	for level in ha_slice creuse_ha; do \
	  $(SIGNOFF) run signoff/$$level.toml --only power \
	    --out $(BUILD)/signoff/$$level.power_full -j $(CORES) || exit 1; \
	  $(SIGNOFF) run signoff/$$level.toml --only power -D power_from=idle_start_ns -D power_to=idle_end_ns \
	    --out $(BUILD)/signoff/$$level.power_idle -j $(CORES) || exit 1; \
	done

check-power-ratio:
	@$(CHECKS_PYTHON) $(CHECKS_DIR)/check_power_ratio.py $(addprefix --full ,$(POWER_FULL_REPORTS)) \
	  $(addprefix --idle ,$(POWER_IDLE_REPORTS))

check-power-ratio-negative:
	@mkdir -p $(CHECKS_BUILD)
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_power_ratio.py --full $(CHECK_CASES)/power_full.rpt \
	  --idle $(CHECK_CASES)/power_idle_ungated.rpt > $(CHECKS_BUILD)/power_bad.log
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_power_ratio.py --full $(CHECK_CASES)/power_full.rpt \
	  --idle $(CHECK_CASES)/power_truncated.rpt >> $(CHECKS_BUILD)/power_bad.log
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/check_power_ratio.py --full $(CHECK_CASES)/power_no_figures.json \
	  --idle $(CHECK_CASES)/power_no_figures.json >> $(CHECKS_BUILD)/power_bad.log
	@cat $(CHECKS_BUILD)/power_bad.log
	@grep -q "^FAIL check-power-ratio: idle .* is 28.7% of full load" $(CHECKS_BUILD)/power_bad.log
	@grep -q "^FAIL check-power-ratio: .*power_truncated.rpt: no Total row" $(CHECKS_BUILD)/power_bad.log
	@grep -q "^FAIL check-power-ratio: .*power_no_figures.json: no sequential_power_mw" $(CHECKS_BUILD)/power_bad.log
	@echo "PASS check-power-ratio-negative: the high idle, the cut report and the missing figures were refused"

# ---------------------------------------------------------------------
# Drop maps at 1.25 times peak
# ---------------------------------------------------------------------

# Sign-off's static drop at the workload's peak, scaled by 1.25, since the
# drop is linear in the current. Each level is held to its share at peak
# (specification, section 9), and the levels together to 3% a rail.
IR_MAPS_SLICE ?= $(BUILD)/signoff/ha_slice/ir
IR_MAPS_TOP   ?= $(BUILD)/signoff/creuse_ha/ir
IR_MAPS_OUT   := $(CHECKS_BUILD)/ir_maps

check-ir-maps:
	@$(CHECKS_PYTHON) $(CHECKS_DIR)/ir_maps.py --level ha_slice $(IR_MAPS_SLICE) 0.7 \
	  --level creuse_ha $(IR_MAPS_TOP) 1.7 --out $(IR_MAPS_OUT)

check-ir-maps-negative:
	@mkdir -p $(CHECKS_BUILD)
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/ir_maps.py --level bad $(CHECK_CASES)/ir_high 1.7 \
	  --out $(CHECKS_BUILD)/ir_bad > $(CHECKS_BUILD)/ir_bad.log
	@! $(CHECKS_PYTHON) $(CHECKS_DIR)/ir_maps.py --level bad $(CHECK_CASES)/ir_truncated 1.7 \
	  --out $(CHECKS_BUILD)/ir_bad >> $(CHECKS_BUILD)/ir_bad.log
	@cat $(CHECKS_BUILD)/ir_bad.log
	@grep -q "^FAIL check-ir-maps bad VDD: 3.21% at 1.25 x peak" $(CHECKS_BUILD)/ir_bad.log
	@grep -q "^FAIL check-ir-maps: .*ir_truncated/VDD.voltage.csv: line 3 cannot be read" $(CHECKS_BUILD)/ir_bad.log
	@echo "PASS check-ir-maps-negative: the high drop and the cut report were refused"
