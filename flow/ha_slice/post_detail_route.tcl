# =====================================================================
# post_detail_route.tcl: repair on extracted wires, DEF after routing
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

# The router's own repair on extracted wires, where the build names one
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}
source $::env(COMMON_DIR)/extracted_limits.tcl

write_stage_def 5_2_route
