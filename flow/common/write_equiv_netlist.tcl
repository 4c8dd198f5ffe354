# =====================================================================
# write_equiv_netlist.tcl: stage netlist without scan outputs
# =====================================================================

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so the copy for the equivalence check leaves them out.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
