# =====================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# =====================================================================

# The scan flops are cut into vertical strips of equal count, one chain
# per strip from west to east. Each chain runs south through the western
# half of its strip and back north through the eastern half, so that it
# starts and ends near the north edge, where its ports are.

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

  # Strips of equal count, west to east
  set flops [lsort -integer -index 1 $flops]
  set strip_size [expr {($flop_count + $chain_count - 1) / $chain_count}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set south_bound [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set north_bound [lsort -integer -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $south_bound $north_bound] { lindex $entry 0 }]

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
