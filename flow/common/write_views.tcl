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
source $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set names {SS slow TT typ FF fast}
write_timing_model -library_name ${design}_[dict get $names $corner] \
  $views/${design}_[dict get $names $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
