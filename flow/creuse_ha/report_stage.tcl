# =====================================================================
# report_stage.tcl: timing, clock and size figures of a top stage
# =====================================================================

set results  $::env(TOP_RESULTS)
set stage    $::env(TOP_STAGE)
set views    $::env(SLICE_VIEWS)
set platform /opt/orfs/flow/platforms/asap7
source $::env(COMMON_DIR)/libs.tcl

set stage_number [string index $stage 0]

# ---------------------------------------------------------------------
# Design at SS and FF
# ---------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [corner_libraries $kit_corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $views/ha_slice_$corner.lib
}
read_db $results/$stage.odb

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extracted after routing, by the guides after global routing
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
if {$stage eq "5_1_grt"} {
  global_route
  estimate_parasitics -global_routing
} elseif {$stage_number >= 5} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Port budgets follow the mean arrival on these parasitics
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------

# Insertion of the slice's clock pin from its view, by the pin's slew.
# The slice's registers see the pin's arrival plus this.
proc slice_insertion {lib_file slew} {
  set text [read [open $lib_file]]
  set start [string first {pin("clk")} $text]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} [string range $text $at end] -> template values]} {
      error "no $kind table for clk in $lib_file"
    }
    regexp {index_1\("([^"]*)"\)} [string range $text [string first "lu_table_template($template)" $text] end] -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend found $delay
  }
  return $found
}

# Rising clock arrival at a pin, midway between early and late
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner $pin]
  regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late
  return $late
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set slice_lines {}
set register_lines {}
foreach corner {slow fast} scene $scenes {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    lappend arrivals [rising_arrival $pin $scene]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend register_lines [format "%-32s %6.1f %6.1f %6.1f ps" "top registers, $corner (min mean max)" \
    [lindex $arrivals 0] $mean [lindex $arrivals end]]

  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [get_pins $slice/clk]
    set arrival [rising_arrival $pin $scene]
    set slew [rising_slew $pin $corner]
    lassign [slice_insertion $views/ha_slice_$corner.lib $slew] early late
    lappend slice_lines [format "%-32s %6.1f pin, registers %6.1f to %6.1f ps" "$slice, $corner" \
      $arrival [expr {$arrival + $early}] [expr {$arrival + $late}]]
  }
}

# ---------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
puts "summary $stage"
foreach corner {slow fast} {
  puts [format "%-32s %8.1f ps" "worst setup slack, $corner" [sta::worst_slack -max -corner $corner]]
  puts [format "%-32s %8.1f ps" "total negative slack, $corner" [sta::total_negative_slack -max -corner $corner]]
  puts [format "%-32s %8.1f ps" "worst hold slack, $corner" [sta::worst_slack -min -corner $corner]]
  puts [format "%-32s %8.1f ps" "total hold violation, $corner" [sta::total_negative_slack -min -corner $corner]]
}
foreach line $register_lines {
  puts $line
}
foreach line $slice_lines {
  puts $line
}
puts [format "%-32s %8d" "cells" $cells]
puts [format "%-32s %8d" "clock buffers" $clock_buffers]
puts [format "%-32s %8.1f um2" "cell area" $cell_area]
puts [format "%-32s %8.1f %%" "utilization of the rows" [expr {100.0 * $cell_area / $row_area}]]
