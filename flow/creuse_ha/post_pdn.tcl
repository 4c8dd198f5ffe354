# =====================================================================
# post_pdn.tcl: root clock gate of the bands
# =====================================================================

source $::env(COMMON_DIR)/place_root_gate.tcl

# Synthesis infers gates on the ungated clock as well, so the root gate
# is picked by its instance name.
place_root_clock_gate clk 4 *u_band_clock_gate*
