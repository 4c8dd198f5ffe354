# =====================================================================
# post_cts.tcl: SRAM clocks, port budgets against the tree, repair
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl
source $::env(COMMON_DIR)/sram_clock.tcl

# SRAM clock pins
attach_sram_clocks $::sram_clock_pins BUFx12f_ASAP7_75t_R
global_connect

# Port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# SRAM clock arrival
# ---------------------------------------------------------------------

# The lower SRAM's clock pin sits between the two SRAMs, 85 um from the
# nearest rows. Legal placement put its clock buffer in the column's
# foot, so its clock ran 190 um down from the band and 85 um back up, and
# it was clocked 177 ps after the registers that write it at SS, which
# needs that much hold delay on each of its 138 inputs (run R4). Each
# buffer is placed in the first row over the column instead, and its
# feed then moves up the tree to nearby drivers while that brings the
# SRAM's clock closer to the mean clock of those registers.
proc clock_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc input_register_arrival {sram} {
  set ends {}
  foreach pin [get_pins -quiet "[$sram getName]/*"] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend ends $pin
    }
  }
  set sum 0.0
  set count 0
  foreach path [find_timing_paths -path_delay min -to $ends -group_path_count 1000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path startpoint]]
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_clock]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set block [ord::get_db_block]
set column_top 0
foreach entry $::sram_clock_pins {
  set column_top [expr {max($column_top, [[[$block findInst [lindex $entry 0]] getBBox] yMax])}]
}
set band_row ""
foreach row [$block getRows] {
  set row_bottom [[$row getBBox] yMin]
  if {$row_bottom >= $column_top && ($band_row eq "" || $row_bottom < $band_row)} {
    set band_row $row_bottom
  }
}
foreach entry $::sram_clock_pins {
  set clock_pin [[$block findInst [lindex $entry 0]] findITerm clk]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $band_row
}
detailed_placement
estimate_parasitics -placement

# Feeds further than this from the buffer would hang a long wire on the
# tree's trunk and skew the registers below it
set feed_reach [ord::microns_to_dbu 40.0]
foreach entry $::sram_clock_pins {
  set sram [$block findInst [lindex $entry 0]]
  set clock_pin [$sram findITerm clk]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set target [input_register_arrival $sram]
  if {$target eq ""} {
    utl::error FLW 43 "no registers drive the inputs of [$sram getName]"
  }
  set arrival [clock_arrival $clock_pin]
  while {1} {
    set driver [[$feed getFirstOutput] getInst]
    if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    lassign [[$upper getFirstOutput] getAvgXY] found upper_x upper_y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($upper_x - $buffer_x) + abs($upper_y - $buffer_y) > $feed_reach} {
      break
    }
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set moved [clock_arrival $clock_pin]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $upper
    set arrival $moved
  }
  utl::info FLW 44 [format "%s fed from %s, clock at %.1f ps against %.1f ps at the registers that write it" \
    [$buffer getName] [$feed getName] $arrival $target]
}
estimate_parasitics -placement

# Hold repair on the scan chains and at the SRAM inputs took over 5,000
# buffers, several in a row on many ends. The delay cells, which the
# platform bars as weak, cut that to about 3,800.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_stage_def 4_1_cts
