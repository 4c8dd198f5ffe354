# =====================================================================
# scan_chains.tcl: top chains stitched by clock and location
# =====================================================================

# The slices own chains 0 to 19 on their own ports. The top's clk flops
# form chains 20 to 27 and its reg_clk flops chain 28, so no chain
# mixes clocks. Within a clock the flops are taken gate by gate in
# strips from west to east, like the slice's chains.
source $::env(COMMON_DIR)/scan_stitch.tcl

set block [ord::get_db_block]

# Clock port that a flop's clock pin hangs on, before the tree is built.
# Synthesis puts clock gates between the port and most flops, so the
# walk steps back through each gate to its clock input.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# One chain of flops in the given order, from scan_in[chain] to scan_out[chain]
proc stitch_chain {chain order} {
  set block [ord::get_db_block]

  # No chain ends on the first stage of a synchronizer
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *meta* [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last >= 0 && $last < [llength $order] - 1} {
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "scan_link_${chain}_$index"]
    incr index
  }

  # The last flop's output may feed logic too, so the port gets a buffer
  # of its own. A tie that still feeds logic keeps its net, renamed,
  # because sign-off takes a net named like the port for a second driver.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  set old_name ""
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set old_name [$old_net getName]
    remove_dead_cone $old_net
  }
  set old_net [$block findNet $old_name]
  if {$old_net ne "NULL" && $old_name eq [$scan_out getName]} {
    $old_net rename "scan_out_tie_$chain"
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $port_buffer setLocation {*}[[lindex $order end] getLocation]
  $port_buffer setPlacementStatus PLACED
  utl::info FLW 141 "scan chain $chain: [llength $order] flops"
}

# ---------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------
set by_clock [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 142 "scan flop [$inst getName] is clocked by '$clock', not by clk or reg_clk"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------
set first_chain 20
foreach {clock chain_count} {clk 8 reg_clk 1} {
  set orders [chain_orders [dict get $by_clock $clock] $chain_count 1600]
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    stitch_chain [expr {$first_chain + $strip}] [lindex $orders $strip]
  }
  incr first_chain $chain_count
}
