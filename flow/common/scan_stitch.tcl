# =====================================================================
# scan_stitch.tcl: scan chains stitched by clock gate and location
# =====================================================================

# Flops that share a clock gate sit on one branch of the clock tree, so
# a link between two of them needs no hold buffer. A link between gates
# crosses branches, and in the layouts of runs S6 and T9 such links took
# 0.58 hold buffers each against 0.01 inside a gate. The chains
# therefore take the flops gate by gate. A gate's flops form one unit, except at a root gate or
# port, whose flops are split into 10 um tiles as the tree's leaves are.
# The units are cut into vertical strips of nearly equal count, one
# chain per strip from west to east. Each chain runs south through the
# western half of its strip and back north through the eastern half, so
# that it starts and ends near the north edge, where its ports are.

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $label]
    $iterm connect $net
  }
  return $net
}

# Removes cells that drive nothing any more, back from a net
proc remove_dead_cone {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
  }
}

# Clock gate or port that drives a flop's clock pin
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops {inst x y} in a path that steps to the nearest flop left, from
# the one nearest the previous flop
proc nearest_path {entries previous} {
  if {$previous eq {}} {
    set previous [lindex [lsort -integer -decreasing -index 2 $entries] 0]
  }
  set path {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set previous [lindex $entries $best]
    lappend path $previous
    set entries [lreplace $entries $best $best]
  }
  return $path
}

# Orders of flops {inst x y}, one list of instances for each chain
proc chain_orders {flops chain_count max_length} {
  set tile [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set largest_gate 32

  # Units: a gate's flops, or one tile of a large gate's
  set by_gate [dict create]
  foreach entry $flops {
    dict lappend by_gate [clock_gate_of [lindex $entry 0]] $entry
  }
  set units {}
  dict for {gate members} $by_gate {
    if {[llength $members] <= $largest_gate} {
      lappend units $members
      continue
    }
    set by_tile [dict create]
    foreach entry $members {
      lassign $entry inst x y
      dict lappend by_tile "[expr {$x / $tile}] [expr {$y / $tile}]" $entry
    }
    lappend units {*}[dict values $by_tile]
  }

  # Centres of the units, west to east
  set placed_units {}
  foreach unit $units {
    set sum_x 0
    set sum_y 0
    foreach entry $unit {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $unit]
    lappend placed_units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $unit]
  }
  set placed_units [lsort -integer -index 0 $placed_units]

  # Strips of nearly equal count. A unit joins the strip that holds its
  # middle flop.
  set flop_count [llength $flops]
  set target [expr {double($flop_count) / $chain_count}]
  set strips [lrepeat $chain_count {}]
  set before 0
  foreach placed $placed_units {
    set count [llength [lindex $placed 2]]
    set strip [expr {min($chain_count - 1, int(($before + $count / 2.0) / $target))}]
    lset strips $strip [concat [lindex $strips $strip] [list $placed]]
    incr before $count
  }

  # South through the western half of the units, north through the rest
  set orders {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set strip_count 0
    foreach placed $strip {
      incr strip_count [llength [lindex $placed 2]]
    }
    if {$strip_count > $max_length} {
      utl::error FLW 22 "scan chain $chain would hold $strip_count flops, over $max_length"
    }
    set west {}
    set east {}
    set seen 0
    foreach placed $strip {
      if {$seen < $strip_count / 2} {
        lappend west $placed
      } else {
        lappend east $placed
      }
      incr seen [llength [lindex $placed 2]]
    }
    set order {}
    set last {}
    foreach placed [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]] {
      foreach entry [nearest_path [lindex $placed 2] $last] {
        lappend order [lindex $entry 0]
        set last $entry
      }
    }
    lappend orders $order
  }
  return $orders
}

proc stitch_scan_chains {chain_count max_length no_end_pattern} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  # Scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flop_count [llength $flops]
  if {$flop_count > $chain_count * $max_length} {
    utl::error FLW 20 "$flop_count scan flops exceed $chain_count chains of $max_length"
  }

  set orders [chain_orders $flops $chain_count $max_length]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]

    # No chain ends on a synchronizer's first stage
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $no_end_pattern [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last >= 0 && $last < [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }

    # Scan input to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    set index 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN] "scan_link_${chain}_$index"]
      incr index
    }

    # Last flop to the scan output, in place of its tie. The flop's output
    # may feed logic too, so the port gets a buffer of its own.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set old_name ""
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      set old_name [$old_net getName]
      remove_dead_cone $old_net
    }

    # A tie that still feeds logic keeps its net. The net is renamed,
    # because sign-off takes a net named like the port for a second driver.
    set old_net [$block findNet $old_name]
    if {$old_net ne "NULL" && $old_name eq [$scan_out getName]} {
      $old_net rename "scan_out_tie_$chain"
    }
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $port_buffer setLocation {*}[[lindex $order end] getLocation]
    $port_buffer setPlacementStatus PLACED
    utl::info FLW 21 "scan chain $chain: [llength $order] flops"
  }
}
