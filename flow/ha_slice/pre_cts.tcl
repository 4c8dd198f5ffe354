# =====================================================================
# pre_cts.tcl: clock wire estimate and SRAM clock pins off the tree
# =====================================================================

# Clock trunks are routed on M4 and M5, whose resistance is well below
# the platform's clock estimate. Estimates then follow the extraction
# rules, which sign-off extracts with.
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops. Their clock pins are taken off here and hung on a
# leaf of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 40 "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
