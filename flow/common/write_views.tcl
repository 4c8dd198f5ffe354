# =====================================================================
# write_views.tcl: abstract and one corner's timing view
# =====================================================================

# One corner per session, since with several loaded every view takes the
# slow corner's clock-to-output.
set platform /opt/orfs/flow/platforms/asap7
source [file dirname [info script]]/libs.tcl
set corner   $::env(SLICE_VIEW_CORNER)
set views    $::env(VIEW_DIR)
set design   $::env(VIEW_DESIGN)

read_db $::env(STAGE_DB)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lib $::env(STAGE_MACRO_LIBS) {
  read_liberty $lib
}

# Port budgets follow the routed tree, as at sign-off
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set names {SS slow TT typ FF fast}
write_timing_model -library_name ${design}_[dict get $names $corner] \
  $views/${design}_[dict get $names $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
