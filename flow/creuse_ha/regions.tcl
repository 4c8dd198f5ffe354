# =====================================================================
# regions.tcl: band and column regions for the top's units
# =====================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set bands [outline::band_boxes $block]

# ---------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------

# Global placement takes regions as fences both ways, so every cell
# joins one, and a strip of four rows along the core edge stays outside
# them for the buffers that the flow puts on the ports. The regions are
# taken off again once global placement is done, so repair and clock
# buffers are free.
set core [$block getCoreArea]
set edge [expr {4 * $outline::row_height}]
set inner [list [expr {[ord::dbu_to_microns [$core xMin]] + $edge}] [expr {[ord::dbu_to_microns [$core yMin]] + $edge}] \
                [expr {[ord::dbu_to_microns [$core xMax]] - $edge}] [expr {[ord::dbu_to_microns [$core yMax]] - $edge}]]
lassign $inner left bottom right top
set areas [dict create]
dict for {name boxes} $bands {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    dict lappend areas $name [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
                                   [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
  }
}

# The spill store works with the steering every cycle, and the region
# registers feed the permission check, so both stay in the north band.
# BIST compares the spill data where the spill store reads it, so it
# joins them. The foot of the column is left to the port buffers and
# the glue.
set units [dict create \
  mesh_ingress north \
  perm_check   north \
  slice_steer  north \
  spill_queue  north \
  mesh_egress  north \
  reg_port     north \
  reg_file     north \
  mbist_ctrl   north \
  mem_port     south]

# Hierarchical names of the instances of a module. A hierarchical
# netlist names them directly. In a flat one every unit is instantiated
# as u_<module>, which the leaf names keep as a prefix.
proc unit_prefixes {module} {
  set block [ord::get_db_block]
  set prefixes {}
  set found [$block findModule $module]
  if {$found ne "NULL" && $found ne ""} {
    foreach instance [$found getModInsts] {
      lappend prefixes "[$instance getHierarchicalName]/"
    }
  }
  if {![llength $prefixes]} {
    lappend prefixes "u_${module}."
  }
  return $prefixes
}

# ---------------------------------------------------------------------
# Boxes carved out of the bands
# ---------------------------------------------------------------------

# The egress is kept in one box under its output pins and west of them,
# so that every slice's forwards and responses reach it in a cycle and
# its port registers stay near their pins. Left to itself, global
# placement drew it against the east edge, 220 um from slice 0, and the
# port registers 100 um from their pins. The memory arbiter is held
# within 50 um of its pins in the same way, where it had spread along
# the whole south band. The BIST result copies go beside their pins on
# the west edge. Each unit's reset register joins its box.
set pin_margin 3.0
set egress_reach 45.0
set memory_reach 50.0
set egress_depth [expr {81 * $outline::row_height}]
set holes [dict create]
set units_of_area [dict create]

proc span_of {shapes} {
  set x1 1e9
  set x2 -1e9
  set y1 1e9
  set y2 -1e9
  foreach shape $shapes {
    set x1 [expr {min($x1, [ord::dbu_to_microns [$shape xMin]])}]
    set x2 [expr {max($x2, [ord::dbu_to_microns [$shape xMax]])}]
    set y1 [expr {min($y1, [ord::dbu_to_microns [$shape yMin]])}]
    set y2 [expr {max($y2, [ord::dbu_to_microns [$shape yMax]])}]
  }
  list $x1 $y1 $x2 $y2
}

proc port_pins {patterns} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend shapes [$bterm getBBox]
      }
    }
  }
  return $shapes
}

# Name, band, box and register prefixes of each carved box
set north_box [lindex [dict get $areas north] 0]
set south_box [lindex [dict get $areas south] 0]
lassign $north_box band_x1 band_y1 band_x2 band_y2
set box_groups {}

lassign [span_of [port_pins {mesh_fwd_out* mesh_rsp_out*}]] pin_x1 pin_y1 pin_x2 pin_y2
lappend box_groups egress north \
  [list [expr {max($band_x1, $pin_x1 - $egress_reach)}] [expr {$band_y2 - $egress_depth}] \
        [expr {min($band_x2, $pin_x2 + $pin_margin)}] $band_y2] \
  [list u_mesh_egress. egress_reset]

# The egress's boundary registers stay out of its box, so that each can
# stand between its slice's pins and the box. In the box, the one fed by
# slice 0 was 85 um from its pin, after a slice output of 550 ps.
set box_exempt [dict create egress {.fwd_boundary .rsp_boundary}]

lassign $south_box band_x1 band_y1 band_x2 band_y2
lassign [span_of [port_pins {mc_*}]] pin_x1 pin_y1 pin_x2 pin_y2
lappend box_groups memory south \
  [list [expr {max($band_x1, $pin_x1 - $memory_reach)}] $band_y1 \
        [expr {min($band_x2, $pin_x2 + $memory_reach)}] $band_y2] \
  [list u_mem_port. memory_reset]

lassign $north_box band_x1 band_y1 band_x2 band_y2
lassign [span_of [port_pins {bist_done bist_fail}]] pin_x1 pin_y1 pin_x2 pin_y2
lappend box_groups test north \
  [list $band_x1 [expr {max($band_y1, $pin_y1 - $pin_margin)}] \
        [expr {$band_x1 + 2 * $pin_margin}] [expr {min($band_y2, $pin_y2 + $pin_margin)}]] \
  [list bist_done bist_fail]

# A box less the holes in it, as slabs between the holes' edges
proc subtract_boxes {box holes} {
  lassign $box x1 y1 x2 y2
  set ys [list $y1 $y2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
      lappend ys [expr {max($y1, $hy1)}] [expr {min($y2, $hy2)}]
    }
  }
  set ys [lsort -real -unique $ys]
  set pieces {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set ya [lindex $ys $i]
    set yb [lindex $ys [expr {$i + 1}]]
    set cuts {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 < $yb && $hy2 > $ya && $hx1 < $x2 && $hx2 > $x1} {
        lappend cuts [list $hx1 $hx2]
      }
    }
    set cursor $x1
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cx1 cx2
      if {$cx1 > $cursor} {
        lappend pieces [list $cursor $ya $cx1 $yb]
      }
      set cursor [expr {max($cursor, $cx2)}]
    }
    if {$cursor < $x2} {
      lappend pieces [list $cursor $ya $x2 $yb]
    }
  }
  return $pieces
}

foreach {name band box prefixes} $box_groups {
  dict lappend holes $band $box
}
dict for {band band_holes} $holes {
  set carved {}
  foreach box [dict get $areas $band] {
    lappend carved {*}[subtract_boxes $box $band_holes]
  }
  dict set areas $band $carved
}
foreach {name band box prefixes} $box_groups {
  dict set areas $name [list $box]
  dict set units_of_area $name $prefixes
}

set groups {}
dict for {name boxes} $areas {
  if {$name ni [dict values $units] && ![dict exists $units_of_area $name]} {
    continue
  }
  set region [odb::dbRegion_create $block "${name}_band"]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    utl::info FLW 121 [format "region %s: %.3f %.3f %.3f %.3f um" $name {*}$box]
  }
  dict set groups $name [odb::dbGroup_create $region "${name}_units"]
}

# ---------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------

# Registers and named cells carry the unit's prefix. Where units nest
# (the spill store inside the steering), the innermost one decides.
# Unnamed gates join the group of the registers they touch when all of
# those are in one, which keeps a unit's logic beside its registers.
set prefixes {}
dict for {module area} $units {
  foreach prefix [unit_prefixes $module] {
    lappend prefixes $prefix $area
  }
}

set member_of [dict create]
set named [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set best -1
  foreach {prefix area} $prefixes {
    set at [string last ".$prefix" $name]
    if {$at < 0 && [string first $prefix $name] == 0} {
      set at 0
    }
    if {$at >= 0 && $at > $best} {
      set best $at
      set best_area $area
    }
  }
  if {$best >= 0} {
    dict set member_of $inst $best_area
    dict incr named $best_area
  }
}
# Registers of a carved box leave their unit's band for it
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict for {area prefixes} $units_of_area {
    set exempt 0
    if {[dict exists $box_exempt $area]} {
      foreach part [dict get $box_exempt $area] {
        if {[string first $part $name] >= 0} {
          set exempt 1
        }
      }
    }
    foreach prefix $prefixes {
      if {!$exempt && [string first $prefix $name] == 0} {
        if {[dict exists $member_of $inst]} {
          dict incr named [dict get $member_of $inst] -1
        }
        dict set member_of $inst $area
        dict incr named $area
      }
    }
  }
}

dict for {area count} $named {
  utl::info FLW 122 "$area region: $count named cells"
}

# Gates join the region that most of their neighbours are in, over a
# few passes outwards from the registers. What is still left, the glue
# between units, goes north with the steering.
set added 0
for {set pass 0} {$pass < 6} {incr pass} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $member_of $inst] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $member_of $neighbour]} {
          dict incr votes [dict get $member_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
      dict set joined $inst [lindex $ranked 0]
    }
  }
  set member_of [dict merge $member_of $joined]
  incr added [dict size $joined]
}

# Gates between two wide nets, such as the inverter after a select
# register, get no vote above. They join the region of most of the
# registers on those nets, which keeps them out of the glue.
foreach inst [$block getInsts] {
  if {[dict exists $member_of $inst] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $member_of $neighbour]} {
        dict incr votes [dict get $member_of $neighbour]
      }
    }
  }
  if {[dict size $votes]} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    dict set member_of $inst [lindex $ranked 0]
    incr added
  }
}

set left 0
foreach inst [$block getInsts] {
  if {![dict exists $member_of $inst] && [[$inst getMaster] isCore] && ![$inst isFixed]} {
    dict set member_of $inst north
    incr left
  }
}

dict for {inst area} $member_of {
  [dict get $groups $area] addInst $inst
}
dict for {name group} $groups {
  utl::info FLW 123 "$name region: [llength [$group getInsts]] cells"
}
utl::info FLW 124 "gates joined by connection: $added, glue sent north: $left"

# ---------------------------------------------------------------------
# Strips over the slices' north pins
# ---------------------------------------------------------------------

# Each slice takes about 200 wires through its north edge. With cells
# placed up to the edge, global routing overflowed by one or two tracks
# along the first rows over the pins, so global placement keeps a strip
# of rows there free. Buffers may still be legalized into it.
set strip_height [expr {12 * $outline::row_height}]
set pin_strips {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "ha_slice"} {
    continue
  }
  set box [$inst getBBox]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMax] < [$master getHeight]} {
          continue
        }
        set low [expr {$low eq "" ? [$shape xMin] : min($low, [$shape xMin])}]
        set high [expr {$high eq "" ? [$shape xMax] : max($high, [$shape xMax])}]
      }
    }
  }
  if {$low eq ""} {
    continue
  }
  set margin [ord::microns_to_dbu 1.0]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] + $low - $margin}] [$box yMax] \
    [expr {[$box xMin] + $high + $margin}] [expr {[$box yMax] + [ord::microns_to_dbu $strip_height]}]]
  $blockage setSoft
  lappend pin_strips [list [expr {[$box xMin] + $low - $margin}] [expr {[$box xMin] + $high + $margin}] [$box yMax]]
  utl::info FLW 125 [format "%s pin strip %.1f to %.1f um" [$inst getName] \
    [ord::dbu_to_microns [expr {[$box xMin] + $low}]] [ord::dbu_to_microns [expr {[$box xMin] + $high}]]]
}

# ---------------------------------------------------------------------
# Gaps between the pin strips
# ---------------------------------------------------------------------

# Between one slice's pin strip and the next, over each channel, the
# steering's registers for the two slices gathered in the band's lowest
# rows at 70% to 85% of their area, and global routing ended one track
# over on the lower horizontal layers there (run R2). A partial blockage
# holds those rows to a lower density, for global placement only; it is
# taken off with the regions.
set gap_rows 24
set gap_density 50.0
set pin_strips [lsort -integer -index 0 $pin_strips]
for {set i 0} {$i < [llength $pin_strips] - 1} {incr i} {
  lassign [lindex $pin_strips $i] - west_end gap_low
  lassign [lindex $pin_strips [expr {$i + 1}]] east_end
  set gap_high [expr {$gap_low + [ord::microns_to_dbu [expr {$gap_rows * $outline::row_height}]]}]
  set partial [odb::dbBlockage_create $block $west_end $gap_low $east_end $gap_high]
  $partial setMaxDensity $gap_density
  $partial setSoft
  utl::info FLW 127 [format "strip gap %.1f to %.1f um, %.1f to %.1f um, at most %.0f%%" \
    [ord::dbu_to_microns $west_end] [ord::dbu_to_microns $east_end] \
    [ord::dbu_to_microns $gap_low] [ord::dbu_to_microns $gap_high] $gap_density]
}

# ---------------------------------------------------------------------
# Band corner over the spill column
# ---------------------------------------------------------------------

# The spill SRAMs' 532 nets enter the north band at its west end, where
# the spill store sits beside them. Left to the global density, that
# corner filled to 66% after repair, and global routing ended 307 gcell
# edges over the reserve there (run R1). Partial blockages hold the
# lowest rows of the band to a lower density there, in two steps so that
# the displaced cells do not pile up against one edge. They guide global
# placement only and are taken off with the regions.
set corner_rows 60
set corner_steps {16.0 45.0 38.0 55.0}
set column_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ha_slice"} {
    set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set column_edge [expr {$column_edge eq "" ? $west : min($column_edge, $west)}]
  }
}
set corner_low  [lindex [lindex [dict get $bands north] 0] 1]
set corner_high [expr {$corner_low + $corner_rows * $outline::row_height}]
set corner_west [ord::dbu_to_microns [$core xMin]]
foreach {reach density} $corner_steps {
  set corner_east [expr {$column_edge + $reach}]
  set partial [odb::dbBlockage_create $block [ord::microns_to_dbu $corner_west] [ord::microns_to_dbu $corner_low] \
    [ord::microns_to_dbu $corner_east] [ord::microns_to_dbu $corner_high]]
  $partial setMaxDensity $density
  $partial setSoft
  utl::info FLW 126 [format "band corner %.1f to %.1f um, %.1f to %.1f um, at most %.0f%%" \
    $corner_west $corner_east $corner_low $corner_high $density]
  set corner_west $corner_east
}
