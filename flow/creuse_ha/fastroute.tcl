# =====================================================================
# fastroute.tcl: routing layers and their global routing reserve
# =====================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The reserve on M2 to M5 is kept for pin access to the cells and to the
# slices' M5 pins. M6 and M7 reach no pin but through a via from below,
# and the supply grid already takes its share of them, so they keep less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
