# =====================================================================
# check_stage.tcl: constraint, macro and supply checks of a stage
# =====================================================================

# Prints PASS or FAIL for each check. The constraints are read from the
# project's SDC, so that a name that matches nothing warns in this log.
set platform /opt/orfs/flow/platforms/asap7
source [file dirname [info script]]/libs.tcl
set failures 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] found, first [lrange $problems 0 4]"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

read_db $::env(STAGE_DB)
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
foreach lib $::env(STAGE_MACRO_LIBS) {
  read_liberty $lib
}
source $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------
sta::with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
verdict "constrained endpoints" [lsearch -all -inline -not -exact [split [string trim $text] "\n"] ""]

# ---------------------------------------------------------------------
# Macros: placed, inside the core, on the site grid, apart, R0 or MY
# ---------------------------------------------------------------------
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend problems "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend problems "$name off the site grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name turned [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {![llength $boxes]} {
  lappend problems "no macros"
}
verdict "macro placement" $problems

# Standard cells legal against rows, macros and each other
if {[catch {check_placement -verbose} message]} {
  verdict "cell placement" [list $message]
} else {
  verdict "cell placement" {}
}

# ---------------------------------------------------------------------
# Supplies: every supply pin on a special net that has a grid
# ---------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    lappend problems "[$net getName] has no grid"
  }
}
verdict "supply connections" $problems

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    verdict "$supply grid reaches every cell" [list $message]
  } else {
    verdict "$supply grid reaches every cell" {}
  }
}

# ---------------------------------------------------------------------
# Targets of the level: utilization, macro orientation, pin edges, chains
# ---------------------------------------------------------------------
source $::env(STAGE_TARGETS)

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set utilization [expr {$cell_area / $row_area}]
lassign $target_utilization least most
if {$utilization < $least || $utilization > $most} {
  verdict "utilization" [list [format "%.3f outside %s" $utilization $target_utilization]]
} else {
  verdict "utilization" {}
}

set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ne $target_macro_orient} {
    lappend problems "[$inst getName] [$inst getOrient]"
  }
}
verdict "macro orientation" $problems

# Each port on the edge of the first pattern that names it
set die [$block getDieArea]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side patterns} $target_pin_edges {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern [$bterm getName]]} {
        set edge $side
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                   [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $edge} {
    lappend problems "[$bterm getName] $found"
  }
}
verdict "pin edges" $problems

# Chains from each scan input through SI and QN to its scan output. Repair
# may have put buffers on a link, so the walk passes through them.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
        return [list flop [$iterm getInst]]
      }
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

set problems {}
set chained 0
for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$length <= 2 * $target_chain_length} {
    lassign [scan_successor $net] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$end'"
  }
  if {$length > $target_chain_length} {
    lappend problems "chain $chain holds $length flops"
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on chains"
}
verdict "scan chains" $problems

puts "checks failed: $::failures"
