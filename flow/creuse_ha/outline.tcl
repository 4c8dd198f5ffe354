# =====================================================================
# outline.tcl: outline, bands and column of the top
# =====================================================================

namespace eval outline {
  # Sized in the implementation document. Heights are whole rows and
  # widths whole sites, so the bands and the column keep full rows.
  variable row_height     0.270
  variable site_width     0.054
  variable margin_rows    4
  variable margin_sites   24
  variable aspect_ratio   1.2
  variable channel_width  10.8
  variable channel_limit  12.0

  # Top cells after the scan swap, and the fill of the top's rows that
  # placement starts from
  variable top_cell_area  10810.0
  variable start_fill     0.53

  # Least north band from its east-west buses. The south band is tall
  # enough to hold the memory arbiter within 50 um of its pins.
  variable north_bus_rows 52
  variable south_rows     56

  # Spill SRAMs stacked in the west column, with the strip of routing
  # that faces their pins
  variable ram_strip      5.3
  variable row_halo_y     0.54

  # Macro origins on a grid common to the sites and the M5 tracks, so the
  # slices' M5 pins and the SRAMs' M4 pins stay on the top's tracks.
  variable macro_grid_x   0.432
  variable macro_grid_y   2.160
}

# Width and height of a macro from its LEF
proc outline::macro_size {lef name} {
  set in_macro 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$name\\s*\$" $line]} {
      set in_macro 1
    }
    if {$in_macro && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      close $file
      return [list $width $height]
    }
  }
  close $file
  error "no SIZE for $name in $lef"
}

proc outline::snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

# Pitch of the slice row: a slice and one channel, on the macro grid
proc outline::slice_step {slice_width} {
  variable channel_width
  variable macro_grid_x
  snap_up [expr {$slice_width + $channel_width}] $macro_grid_x
}

# Core and die boxes in um from the slice and SRAM outlines. The core is
# as wide as the column and the slice row, and tall by the aspect ratio.
# The north band takes the height left over the slices and the south
# band. Rows are added while the top's rows would start over the fill,
# or the north band is under what its buses need.
proc outline::top_outline {slice_width slice_height ram_width ram_height} {
  variable row_height
  variable site_width
  variable south_rows
  variable north_bus_rows
  variable margin_rows
  variable margin_sites
  variable aspect_ratio
  variable ram_strip
  variable row_halo_y
  variable top_cell_area
  variable start_fill

  set slice_row   [expr {3 * [slice_step $slice_width] + $slice_width}]
  set slice_rows  [expr {int(ceil($slice_height / $row_height - 1e-6))}]
  set least_width [expr {$ram_width + $ram_strip + $slice_row}]
  set core_rows   [expr {int(ceil($least_width / $aspect_ratio / $row_height - 1e-6))}]
  set core_rows   [expr {max($core_rows, $slice_rows + $south_rows + $north_bus_rows)}]
  set south_height [expr {$south_rows * $row_height}]

  while 1 {
    set core_height [expr {$core_rows * $row_height}]
    set core_width  [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
    set north       [expr {$core_height - $slice_rows * $row_height - $south_height}]
    set column      [expr {$core_width - $slice_row}]
    set column_rows [expr {$column * ($slice_rows * $row_height + $south_height)
                           - ($ram_width + $ram_strip) * (2 * $ram_height + $row_halo_y)}]
    set rows [expr {$core_width * $north + $slice_row * $south_height + $column_rows}]
    if {$rows * $start_fill >= $top_cell_area} {
      break
    }
    incr core_rows
  }

  set margin_x [expr {$margin_sites * $site_width}]
  set margin_y [expr {$margin_rows * $row_height}]
  set die  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
  set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  return [list $die $core $rows]
}

# Band boxes {x1 y1 x2 y2} in um from a placed block. The north band
# spans the core width above the slice row, the south band lies under
# the slices, and the foot of the west column lies under the SRAMs.
proc outline::band_boxes {block} {
  variable row_halo_y

  set core [$block getCoreArea]
  set core_x     [ord::dbu_to_microns [$core xMin]]
  set core_y     [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top   [ord::dbu_to_microns [$core yMax]]

  set row_bottom   $core_top
  set row_top      $core_y
  set column_right $core_right
  set ram_bottom   $core_top
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      ha_slice {
        set row_bottom   [expr {min($row_bottom, [ord::dbu_to_microns [$box yMin]])}]
        set row_top      [expr {max($row_top, [ord::dbu_to_microns [$box yMax]])}]
        set column_right [expr {min($column_right, [ord::dbu_to_microns [$box xMin]])}]
      }
      fakeram_256x128 {
        set ram_bottom [expr {min($ram_bottom, [ord::dbu_to_microns [$box yMin]])}]
      }
    }
  }
  dict create \
    north [list [list $core_x $row_top $core_right $core_top]] \
    south [list [list $column_right $core_y $core_right $row_bottom]] \
    west  [list [list $core_x $core_y $column_right [expr {$ram_bottom - $row_halo_y}]]]
}

# From make: tclsh outline.tcl die|core SLICE_LEF SRAM_LEF
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv which slice_lef ram_lef
  set sizes [concat [outline::macro_size $slice_lef ha_slice] [outline::macro_size $ram_lef fakeram_256x128]]
  lassign [outline::top_outline {*}$sizes] die core
  set box [expr {$which eq "die" ? $die : $core}]
  puts [join [lmap value $box { format %.3f $value }] " "]
}
