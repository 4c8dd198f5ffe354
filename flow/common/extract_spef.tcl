# =====================================================================
# extract_spef.tcl: SPEF of a routed DEF, open extractor
# =====================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
foreach lib $::env(EXTRACT_LIBS) {
  read_liberty $lib
}
read_def $::env(EXTRACT_DEF)

# Cut resistances, which the technology LEF lacks, from the platform
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
