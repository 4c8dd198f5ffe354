# =====================================================================
# ha_slice.sdc: home slice constraints for every mode
# =====================================================================

# Times in ps, loads in fF. The mode comes from sign-off (func, shift or
# bist). The layout flow runs without one and leaves the test pins free,
# so that shift paths get hold repair alongside the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
if {$slice_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 1176.5
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------

# Functional mode: scan shift off, test mode off
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: test mode on. scan_en stays free, since it falls for the
# capture edge and rises again for the next shift, and takes the port
# budget below like the other inputs.
if {$slice_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Memory BIST: scan shift off, test mode on
if {$slice_mode eq "bist"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

# Timing views for the top leave the driver out, since the top's own
# cells drive these pins and the model would count the buffer twice.
if {![info exists ::env(SLICE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $data_outputs

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# The top's flop and wire take 60% of the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * $clock_period}]

set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# ---------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The directory SRAM has a typical view only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
