# =====================================================================
# targets.tcl: floorplan and scan targets of the slice
# =====================================================================

# Read by the stage checks; values from the implementation document
set target_utilization  {0.55 0.75}
set target_macro_orient MY
set target_pin_edges {
  south {mem_req_valid mem_req* mem_req_credit cpl_valid cpl_tracker*}
  north {*}
}
set target_scan_chains  5
set target_chain_length 1600
