# =====================================================================
# post_global_place.tcl: scan chains stitched after global placement
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/scan_stitch.tcl

# Chains must not end on the first stage of a cdc_sync (its meta flop)
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX) "*meta*"
global_connect

# The new scan nets need a first estimate before resizing
estimate_parasitics -placement
write_stage_def 3_3_place_gp
