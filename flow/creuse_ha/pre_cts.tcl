# =====================================================================
# pre_cts.tcl: clock wire estimate and SRAM clocks off the tree
# =====================================================================

# Clock trunks run on M4 and M5, well below the platform's flat clock
# resistance. Estimates from here on follow the extraction rules.
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The tree builder would put the spill SRAMs on the slices' macro tree,
# clocked apart from the flops that talk to them. Their clock pins come
# off here and go onto a leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 140 "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# ---------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------

# Synthesis ties every constant output port to one net, so a single tie
# cell drove 167 ports on both edges and its buffer switched in 2.4 ns.
# Each port gets a tie cell of its own beside its pin instead. The tree
# step legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tie_count 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] < 2} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 143 "[$net getName] drives [llength $ports] ports and is no constant"
    continue
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  foreach port $ports {
    if {[$port getName] eq [$net getName]} {
      set tie [$driver getInst]
    } else {
      set port_net [odb::dbNet_create $block "[$port getName]_tie"]
      $port disconnect
      $port connect $port_net
      set tie [odb::dbInst_create $block $master "tie_port_$tie_count"]
      [$tie findITerm $output] connect $port_net
      incr tie_count
    }
    set pin [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
utl::info FLW 146 "tie cells added for constant output ports: $tie_count"
