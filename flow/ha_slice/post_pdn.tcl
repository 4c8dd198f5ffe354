# =====================================================================
# post_pdn.tcl: root clock gate and DEF after the power grid
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/place_root_gate.tcl

place_root_clock_gate clk 4
write_stage_def 2_4_floorplan_pdn
