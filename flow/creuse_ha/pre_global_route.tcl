# =====================================================================
# pre_global_route.tcl: wire estimates from the extraction rules
# =====================================================================

# Repair after global routing prices its wires as sign-off's extraction
# will, not by the platform's flat wire values.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
