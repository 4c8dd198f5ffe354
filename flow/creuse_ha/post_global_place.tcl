# =====================================================================
# post_global_place.tcl: reset registers, scan chains, regions lifted
# =====================================================================

source $::env(COMMON_DIR)/stage_def.tcl

# ---------------------------------------------------------------------
# Unit reset registers
# ---------------------------------------------------------------------

# Each unit's reset register is moved to the centre of its loads, before
# the chains are stitched. Placement by wire length leaves it at the edge
# of its loads nearest the synchronizer, where the far loads missed by
# 120 ps. Repair then buffers the fanout as a tree from the centre, and
# the single wire from the synchronizer has the whole cycle.
proc load_centre {iterm depth} {
  set net [$iterm getNet]
  set points {}
  if {$net eq "NULL"} {
    return $points
  }
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    set inst [$other getInst]
    set master [$inst getMaster]
    if {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend points {*}[load_centre $out [expr {$depth - 1}]]
        }
      }
    } else {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^([^$]*\.)?[a-z]+_reset(\\\[[0-9]+\\\])?\$} $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points {*}[load_centre $iterm 2]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  $inst setLocation $x $y
  utl::info FLW 131 [format "%s to the centre of %d loads, %.1f %.1f um" $name [llength $points] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# The buffers that the flow puts on the ports join no region, so global
# placement may leave them anywhere in the free strips, up to 120 um from
# their pins. Each is moved onto its pin, inside the core, and legal
# placement then finds it a site.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 132 "port buffers moved onto their pins: $moved"

source [file join [file dirname [info script]] scan_chains.tcl]

# The regions only guide global placement. Repair and clock buffers
# join no group, and a fence would push them away from their nets.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The partial blockages at the band corner and between the pin strips
# go with them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The new scan nets need a first estimate before resizing
estimate_parasitics -placement
write_stage_def 3_3_place_gp
