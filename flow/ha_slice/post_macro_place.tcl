# =====================================================================
# post_macro_place.tcl: DEF after macro placement
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

write_stage_def 2_2_floorplan_macro
