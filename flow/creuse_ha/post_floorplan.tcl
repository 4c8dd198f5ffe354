# =====================================================================
# post_floorplan.tcl: scan flops swapped in after the floorplan
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/scan_swap.tcl

swap_scan_flops
write_stage_def 2_1_floorplan
