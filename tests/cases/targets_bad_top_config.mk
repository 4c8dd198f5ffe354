# =====================================================================
# targets_bad_top_config.mk: top settings above the layer limit
# =====================================================================

export DESIGN_NAME       = creuse_ha
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
