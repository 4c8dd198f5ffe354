# =====================================================================
# report_stage.tcl: timing, clock and size figures of a stage
# =====================================================================

set results $::env(SLICE_RESULTS)
set platform /opt/orfs/flow/platforms/asap7
source [file dirname [info script]]/libs.tcl

set stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : "3_place"}]
set stage_number [string index $stage 0]

# ---------------------------------------------------------------------
# Design at SS and FF
# ---------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [corner_libraries $kit_corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $results/$stage.odb

# After the tree the port budgets follow it, as at sign-off
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
source $::env(SLICE_SDC)
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}

# Placed stages by estimate, global routes by their guides, the rest extracted
source $platform/setRC.tcl
if {$stage_number >= 4} {
  set_extraction_rules_file $platform/rcx_patterns.rules
}
if {$stage eq "5_1_grt"} {
  global_route
  estimate_parasitics -global_routing
} elseif {$stage_number >= 5} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The mean clock arrival is taken again, now on these parasitics
if {$stage_number >= 4} {
  source $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$stage_number >= 4} {
  report_clock_latency
  report_clock_skew
}

# ---------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set flops 0
set scan_flops 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# Free area: the rows, which stop short of the SRAMs and their halo
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Register clock arrivals at SS, SRAMs apart
set latencies {}
foreach pin [all_registers -clock_pins] {
  if {[string match *u_ram* [get_full_name $pin]]} {
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
puts "summary $stage"
foreach corner {slow fast} {
  puts [format "%-30s %10.1f ps" "worst setup slack, $corner" [sta::worst_slack -max -corner $corner]]
  puts [format "%-30s %10.1f ps" "total negative slack, $corner" [sta::total_negative_slack -max -corner $corner]]
  puts [format "%-30s %10.1f ps" "worst hold slack, $corner" [sta::worst_slack -min -corner $corner]]
  puts [format "%-30s %10.1f ps" "total hold violation, $corner" [sta::total_negative_slack -min -corner $corner]]
}
if {$stage_number >= 4 && [llength $latencies]} {
  puts [format "%-30s %10.1f ps" "register clock arrival, least" [lindex $latencies 0]]
  puts [format "%-30s %10.1f ps" "register clock arrival, most" [lindex $latencies end]]
}
puts [format "%-30s %10d" "cells" $cells]
puts [format "%-30s %10d" "flops" $flops]
puts [format "%-30s %10d" "scan flops" $scan_flops]
puts [format "%-30s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "%-30s %10.1f um2" "cell area" $cell_area]
puts [format "%-30s %10.1f um2" "free area" $row_area]
puts [format "%-30s %10.1f %%" "utilization of free area" [expr {100.0 * $cell_area / $row_area}]]
