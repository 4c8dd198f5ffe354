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

set groups {}
dict for {name boxes} $areas {
  if {$name ni [dict values $units]} {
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
