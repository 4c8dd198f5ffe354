# =====================================================================
# post_detail_place.tcl: DEF of the legal placement
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

write_stage_def 3_5_place_dp
