# =====================================================================
# report_place.tcl: timing and region fill of the placed top
# =====================================================================

source [file join [file dirname [info script]] outline.tcl]

set results  $::env(TOP_RESULTS)
set stage    $::env(TOP_STAGE)
set platform /opt/orfs/flow/platforms/asap7

read_db $results/$stage.odb
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(SLICE_LIB)
read_sdc $results/1_2_yosys.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Timing at SS
# ---------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# ---------------------------------------------------------------------
# Supply grid
# ---------------------------------------------------------------------

# Connectivity of each rail, and its static drop with the bumps as the
# only sources. The platform gives M8 and M9 no resistance, so they get
# that of M7 (0.4 ohm a square), as sign-off takes them. Slices and
# SRAMs draw no current in this estimate, since their views carry no
# power.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set bump_file [file join [file dirname [info script]] bumps.toml]
set drop {}
foreach net {VDD VSS} {
  check_power_grid -net $net
  set sources [open $bump_file]
  set vsrc [open $results/$net.vsrc w]
  while {[gets $sources line] >= 0} {
    if {[regexp "^# bump $net (\\S+) (\\S+)" $line -> x y]} {
      puts $vsrc [format "%.3f, %.3f, 16, %.2f" $x $y [expr {$net eq "VDD" ? 0.63 : 0.0}]]
    }
  }
  close $sources
  close $vsrc
  analyze_power_grid -net $net -vsrc $results/$net.vsrc
}

# ---------------------------------------------------------------------
# Fill of each band
# ---------------------------------------------------------------------

# Cell area whose centre lies in each band, over the row area there
set block [ord::get_db_block]
proc overlap {a1 a2 b1 b2} {
  expr {max(0.0, min($a2, $b2) - max($a1, $b1))}
}

set fill {}
dict for {name boxes} [outline::band_boxes $block] {
  set row_area 0.0
  set cell_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set width [overlap $x1 $x2 [ord::dbu_to_microns [$rbox xMin]] [ord::dbu_to_microns [$rbox xMax]]]
      set height [overlap $y1 $y2 [ord::dbu_to_microns [$rbox yMin]] [ord::dbu_to_microns [$rbox yMax]]]
      set row_area [expr {$row_area + $width * $height}]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set ibox [$inst getBBox]
      set cx [ord::dbu_to_microns [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
      set cy [ord::dbu_to_microns [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
      if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
    }
  }
  lappend fill [list $name $cell_area $row_area]
}

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "summary"
puts [format "%-28s %8.3f x %.3f um" "die" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "%-28s %8.3f x %.3f um" "core" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
puts [format "%-28s %10d" "top cells" $cells]
puts [format "%-28s %10.1f um2" "top cell area" $cell_area]
puts [format "%-28s %10.1f um2" "macro area" $macro_area]
puts [format "%-28s %10.1f %%" "core utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach entry $fill {
  lassign $entry name area rows
  puts [format "%-28s %10.1f %% of %.0f um2 of rows" "fill of the $name region" [expr {100.0 * $area / max($rows, 1e-3)}] $rows]
}
