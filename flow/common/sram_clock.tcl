# =====================================================================
# sram_clock.tcl: SRAM clock pins onto the register tree
# =====================================================================

# Walks the built tree below a net through buffers and inverters, never
# through clock gates, and returns the nets of true polarity that drive
# register clock pins, each with its driver's position.
proc register_leaf_nets {root_net} {
  set leaves {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(SDF|DFF)} $name]} {
        set drives_flops 1
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$inverted ^ [string match *INV* $name]}]]
          }
        }
      }
    }
    if {$drives_flops && !$inverted} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# Each pin gets a buffer of its own beside it, fed from the net above the
# nearest leaf. A leaf driver can stand tens of microns away, and its wire
# alone made the SRAM clock 70 ps later than the flops around it.
proc attach_sram_clocks {pins buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach entry $pins {
    lassign $entry inst_name root_name
    set root_net [$block findNet $root_name]
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaf_nets $root_net] {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 41 "no register leaf below $root_name for $inst_name"
    }

    # Parent net of that leaf, or the leaf itself under the root gate
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed $best
    if {[regexp {^(BUF|CKBUF)} [[$leaf_driver getMaster] getName]]} {
      foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set feed [$iterm getNet]
        }
      }
    }

    # Buffer just east of the pin, legalized with the repair that follows
    set buffer_name "clkbuf_sram_[regsub -all {[^0-9]} $inst_name {}]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    set site [ord::microns_to_dbu 0.054]
    $buffer setLocation [expr {$pin_x + 2 * $site}] [expr {$pin_y - $pin_y % [ord::microns_to_dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 42 "$inst_name clock from [$feed getName] by $buffer_name"
  }
}
