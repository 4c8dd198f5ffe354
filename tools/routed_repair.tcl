# =====================================================================
# routed_repair.tcl: laypnr timing repair on extracted wires
# =====================================================================

# Sourced by the slice's hook after detailed routing. The tree's latency
# and the port budgets shift once the wires are extracted, so hold at the
# port flops is mended here, on the extraction that sign-off makes.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]
