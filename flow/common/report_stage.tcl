# =====================================================================
# report_stage.tcl: timing, size and threshold share of a stage
# =====================================================================

set results $::env(SLICE_RESULTS)
set platform /opt/orfs/flow/platforms/asap7
source [file dirname [info script]]/libs.tcl

set stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : "3_place"}]

read_db $results/$stage.odb
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_sdc $results/$stage.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Timing at SS
# ---------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set flops 0
set scan_flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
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

puts "summary"
puts [format "%-26s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts [format "%-26s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts [format "%-26s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
puts [format "%-26s %10d" "cells" $cells]
puts [format "%-26s %10d" "flops" $flops]
puts [format "%-26s %10d" "scan flops" $scan_flops]
puts [format "%-26s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "%-26s %10.1f um2" "cell area" $cell_area]
puts [format "%-26s %10.1f um2" "free area" $row_area]
puts [format "%-26s %10.1f %%" "utilization of free area" [expr {100.0 * $cell_area / $row_area}]]
