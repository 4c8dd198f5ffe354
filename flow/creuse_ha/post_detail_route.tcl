# =====================================================================
# post_detail_route.tcl: limits on extracted wires, DEF after routing
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/extracted_limits.tcl

write_stage_def 5_2_route
