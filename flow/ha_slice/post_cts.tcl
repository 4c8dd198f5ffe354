# =====================================================================
# post_cts.tcl: SRAM clocks, port budgets against the tree, repair
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/sram_clock.tcl

# SRAM clock pins
attach_sram_clocks $::sram_clock_pins BUFx12f_ASAP7_75t_R
global_connect

# The port delays count from the mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_stage_def 4_1_cts
