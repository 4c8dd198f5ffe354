# =====================================================================
# bumps.tcl: supply bump array and its feed points
# =====================================================================

# Usage: tclsh bumps.tcl SLICE_LEF SRAM_LEF OUT. Writes the bump list that the
# grid script reads and sign-off takes as its power sources.
source [file join [file dirname [info script]] outline.tcl]

set bump_pitch   50.0
set pad_width    16.0
set feed_step    6.0

# M8 and M9 straps, VDD and VSS alternating, eight pairs a bump pitch.
# VDD runs a quarter strap pitch before each bump row and column.
set strap_width  2.0
set strap_pitch  [expr {$bump_pitch / 8}]
set strap_offset [expr {$strap_pitch / 4}]

lassign $argv slice_lef ram_lef out
set sizes [concat [outline::macro_size $slice_lef ha_slice] [outline::macro_size $ram_lef fakeram_256x128]]
lassign [outline::top_outline {*}$sizes] die core
lassign $die -> -> die_width die_height

# Bumps on a 50 um grid centred on the die, VDD and VSS as a checkerboard
set columns [expr {int(floor(($die_width - $pad_width) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $pad_width) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# A bump feeds the two straps of its own rail that lie nearest its
# centre, at three points each across the pad, since one point alone
# overstates the drop on the thin M9.
set feeds {VDD {} VSS {}}
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set straps [list [expr {$x - $strap_offset}] [expr {$x - $strap_offset + $strap_pitch}]]
    } else {
      set net VSS
      set straps [list [expr {$x + $strap_offset}] [expr {$x + $strap_offset - $strap_pitch}]]
    }
    lappend bumps [list $net $x $y]
    foreach strap_x $straps {
      foreach step {-1 0 1} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $feed_step}]]
      }
    }
  }
}

set file [open $out w]
puts $file "# [string repeat - 66]"
puts $file "# [file tail $out]: supply bumps of creuse_ha and their feed points"
puts $file "# [string repeat - 66]"
puts $file ""
puts $file "# Written by bumps.tcl from the outline. $columns x $rows bumps at $bump_pitch um,"
puts $file "# first at [format %.3f $first_x] [format %.3f $first_y] um, $pad_width um pads."
puts $file [format "# straps M8 M9 width %.3f pitch %.4f offset %.4f" $strap_width $strap_pitch $strap_offset]
foreach bump $bumps {
  puts $file [format "# bump %s %.3f %.3f" {*}$bump]
}
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $feeds $net] ",\n  "],"
  puts $file "\]"
}
close $file
