# =====================================================================
# targets_bad_slice_config.mk: slice settings above the layer limit
# =====================================================================

export DESIGN_NAME       = ha_slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
