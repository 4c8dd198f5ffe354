# =====================================================================
# place_root_gate.tcl: root clock gate fixed below the clock pin
# =====================================================================

# The root gate is the clock gate on the clock port's net whose name
# matches the pattern. It is fixed a few rows inside the edge under the
# clock pin, so the tree starts where the clock enters and its enable
# flop stays close.
proc place_root_clock_gate {clock_port rows_inside {name_pattern *}} {
  set block [ord::get_db_block]
  set clock_term [$block findBTerm $clock_port]
  set clock_net [$clock_term getNet]

  set gate ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 30 "no clock gate matching $name_pattern on the $clock_port net"
  }

  # Row under the pin, counted down from the north edge of the core
  set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set rows [lsort -integer -decreasing -index 0 \
    [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
  set row [lindex $rows $rows_inside 1]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]

  # First free site from the pin eastwards
  set width [[$gate getMaster] getWidth]
  set x [expr {[$row_box xMin] + $site_width * (($pin_x - [$row_box xMin]) / $site_width)}]
  set y [$row_box yMin]
  set blockers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $gate && [$inst getPlacementStatus] ne "NONE" &&
        [$box yMin] < $y + [$row_box dy] && [$box yMax] > $y} {
      lappend blockers [list [$box xMin] [$box xMax]]
    }
  }
  foreach blocker [lsort -integer -index 0 $blockers] {
    lassign $blocker left right
    if {$left < $x + $width && $right > $x} {
      set x [expr {[$row_box xMin] + $site_width * (($right - [$row_box xMin] + $site_width - 1) / $site_width)}]
    }
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  utl::info FLW 31 "root clock gate [$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
