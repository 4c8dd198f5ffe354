# =====================================================================
# post_fillcell.tcl: DEF after fill
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

write_stage_def 5_3_fillcell
