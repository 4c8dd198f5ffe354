# =====================================================================
# post_global_place.tcl: scan chains, then the regions lifted
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source [file join [file dirname [info script]] scan_chains.tcl]

# The regions only guide global placement. Repair and clock buffers
# join no group, and a fence would push them away from their nets.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The new scan nets need a first estimate before resizing
estimate_parasitics -placement
write_stage_def 3_3_place_gp
