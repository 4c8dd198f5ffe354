# =====================================================================
# flat_timing_estimate.tcl: netlist and wire estimate of a placed level
# =====================================================================

foreach name {ESTIMATE_DB ESTIMATE_NETLIST ESTIMATE_SPEF ESTIMATE_LIBS ESTIMATE_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check-flat-timing: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(ESTIMATE_DB) $::env(ESTIMATE_LIBS) $::env(ESTIMATE_RC)] {
  if {![file exists $path]} {
    puts "FAIL check-flat-timing: no file $path"
    exit 1
  }
}

# Libraries and database
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# Wires from where the cells stand
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
