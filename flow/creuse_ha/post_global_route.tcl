# =====================================================================
# post_global_route.tcl: DEF after global routing
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

write_stage_def 5_1_grt
