# =====================================================================
# macros.tcl: slice row and spill SRAMs of the top
# =====================================================================

source [file join [file dirname [info script]] outline.tcl]

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_x      [ord::dbu_to_microns [$core xMin]]
set core_y      [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Instances of a master, in order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

# ---------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------

# One row in R0 between the bands, slice 3 against the east edge and
# one channel width between neighbours. The west column takes the rest.
set slices [instances_of ha_slice]
if {[llength $slices] != 4} {
  utl::error FLW 111 "expected four ha_slice, found [llength $slices]"
}
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_y [expr {$core_y + $outline::south_rows * $outline::row_height}]
set slice_step [outline::slice_step $slice_width]
set last_x [snap_down [expr {$core_right - $slice_width}] $outline::macro_grid_x]

set slice_x {}
set index 0
foreach slice $slices {
  set x [expr {$last_x - (3 - $index) * $slice_step}]
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  lappend slice_x $x
  incr index
}
utl::info FLW 115 [format "west column: %.3f um" [expr {[lindex $slice_x 0] - $core_x}]]

# Channels must stay within the limit of the specification
for {set index 1} {$index < 4} {incr index} {
  set channel [expr {[lindex $slice_x $index] - [lindex $slice_x [expr {$index - 1}]] - $slice_width}]
  utl::info FLW 112 [format "channel %d: %.3f um" $index $channel]
  if {$channel > $outline::channel_limit} {
    utl::error FLW 113 [format "channel %d is %.3f um, over %.1f um" $index $channel $outline::channel_limit]
  }
}

# ---------------------------------------------------------------------
# Spill SRAMs
# ---------------------------------------------------------------------

# Stacked at the top of the column, just under the north band, so that
# the spill data climbs as little as it can to the spill store. Both
# are mirrored so that their pins (M4, on the cell's west edge) face the
# strip of routing beside slice 0. Their wiring can also leave over
# them, since they block M1 to M4 only. BIST takes the column's foot.
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 2} {
  utl::error FLW 114 "expected two fakeram_256x128, found [llength $rams]"
}
set ram_width  [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getHeight]]
set slice_top  [expr {$slice_y + [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]}]
set ram_x [snap_down $core_x $outline::macro_grid_x]
set ram_y [expr {$slice_top - $outline::row_halo_y}]

foreach ram $rams {
  set ram_y [snap_down [expr {$ram_y - $ram_height}] $outline::macro_grid_y]
  place_macro -macro_name [$ram getName] -location [list $ram_x $ram_y] -orientation MY -exact
  $ram setPlacementStatus FIRM
}

# The strip must leave room to reach every SRAM pin
set strip [expr {[lindex $slice_x 0] - $ram_x - $ram_width}]
utl::info FLW 116 [format "routing strip beside the SRAMs: %.3f um" $strip]
if {$strip < 4.0} {
  utl::error FLW 117 [format "routing strip beside the SRAMs is %.3f um, under 4 um" $strip]
}
