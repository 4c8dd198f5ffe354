# =====================================================================
# post_cts.tcl: SRAM clocks, port budgets against the tree, repair
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/sram_clock.tcl

# SRAM clock pins
attach_sram_clocks $::sram_clock_pins BUFx12f_ASAP7_75t_R
global_connect

# Port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair on the scan chains and at the SRAM inputs took over 5,000
# buffers, several in a row on many ends. The delay cells, which the
# platform bars as weak, cut that to about 3,800.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_stage_def 4_1_cts
