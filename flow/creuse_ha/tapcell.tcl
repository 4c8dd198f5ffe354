# =====================================================================
# tapcell.tcl: rows cut at the slices, SRAMs and channels
# =====================================================================

# The horizontal halo is wider than half a channel, so the channels and
# the routing strip beside the SRAMs keep no rows. Cells there would
# block the channel wiring, and rows that short get no taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 6.48 \
  -halo_width_y 0.54
