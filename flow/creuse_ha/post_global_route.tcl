# =====================================================================
# post_global_route.tcl: full route of the repaired top, DEF
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

# ---------------------------------------------------------------------
# Full route of the repaired netlist
# ---------------------------------------------------------------------

# The incremental routes after the repairs stop after a few passes and
# leave edges over the reserve around the buffers that the repairs
# added. Detailed routing takes its guides from a full route instead.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_full_route.rpt
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_full_route.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

write_stage_def 5_1_grt
