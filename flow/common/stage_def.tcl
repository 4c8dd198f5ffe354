# =====================================================================
# stage_def.tcl: DEF copy of each stage's database
# =====================================================================

# OpenROAD reads no database of the router, so each stage leaves a DEF
# beside its database for pictures and early sign-off.
proc write_stage_def {name} {
  write_def $::env(RESULTS_DIR)/$name.def
}
