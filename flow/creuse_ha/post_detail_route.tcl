# =====================================================================
# post_detail_route.tcl: DEF after detailed routing
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

write_stage_def 5_2_route
