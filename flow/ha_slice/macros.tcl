# =====================================================================
# macros.tcl: directory SRAMs in one column on the west edge
# =====================================================================

# The four ways stand in one column, mirrored so that their pins (M4,
# on the west edge of the cell) face east towards the tag compare.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

set site_width 0.054
set row_height 0.27

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [list [$inst getName] $inst]
  }
}
if {[llength $rams] != 4} {
  utl::error FLW 2 "expected four fakeram_256x64, found [llength $rams]"
}
set rams [lmap entry [lsort -dictionary -index 0 $rams] { lindex $entry 1 }]

# Even pitch over the core height, way 0 at the north. The placer moves
# each a little further, so that its M4 pins lie on the M4 tracks.
set ram_height [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getHeight]]
set slot [expr {$core_height / [llength $rams]}]
set index 0
foreach ram $rams {
  set y [expr {$core_y + $core_height - ($index + 1) * $slot + ($slot - $ram_height) / 2}]
  set y [expr {$core_y + $row_height * round(($y - $core_y) / $row_height)}]
  set x $core_x
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation MY
  incr index
}
