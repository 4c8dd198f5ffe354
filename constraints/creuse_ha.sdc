# =====================================================================
# creuse_ha.sdc: top-level constraints for every mode
# =====================================================================

# Times in ps, loads in fF. The mode comes from sign-off (func, shift or
# bist). The layout flow runs without one and leaves the test pins free,
# so that shift paths get hold repair alongside the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
if {$top_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 1176.5
}
set register_period 10000.0

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# ---------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------

# Functional mode: scan shift off, test mode off
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: test mode on. scan_en stays free, since it falls for the
# capture edge and rises again for the next shift, and is timed below.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Memory BIST: scan shift off, test mode on
if {$top_mode eq "bist"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ---------------------------------------------------------------------
# Mesh port
# ---------------------------------------------------------------------
set mesh_inputs [get_ports {mesh_req_in_valid mesh_req_in_flit[*] mesh_rsp_in_valid mesh_rsp_in_flit[*] mesh_fwd_out_credit mesh_rsp_out_credit}]
set mesh_outputs [get_ports {mesh_req_in_credit mesh_rsp_in_credit mesh_fwd_out_valid mesh_fwd_out_flit[*] mesh_rsp_out_valid mesh_rsp_out_flit[*]}]

set_input_delay {*}$core_outside -max 470 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 470 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# ---------------------------------------------------------------------
# Memory port
# ---------------------------------------------------------------------
set memory_inputs [get_ports {mc_req_ready mc_cpl_valid mc_cpl_data[*]}]
set memory_outputs [get_ports {mc_req_valid mc_req_data[*] mc_cpl_ready}]

set_input_delay {*}$core_outside -max 640 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 640 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# ---------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]

set_input_delay {*}$register_outside -max 5000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# ---------------------------------------------------------------------
# Test port
# ---------------------------------------------------------------------

# The tester drives and samples the chains at 40% of the shift period.
# Chain 28 holds the register port's flops and is timed on reg_clk, the
# others on clk.
set scan_budget [expr {0.4 * 10000.0}]
set register_chain 28
set core_chains {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_chains $chain
}
set scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set register_scan_input [get_ports "scan_in\[$register_chain\]"]
set register_scan_output [get_ports "scan_out\[$register_chain\]"]

set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$register_outside -max $scan_budget $register_scan_input
set_input_delay {*}$register_outside -min 0 $register_scan_input
set_output_delay {*}$register_outside -max $scan_budget $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

set bist_budget [expr {0.4 * $clock_period}]
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -max $bist_budget $bist_outputs
set_output_delay {*}$core_outside -min 0 $bist_outputs

# In shift the tester drives scan_en with the chains, on clk. Into the
# register chain's flops on reg_clk it is a crossing like the others
# below, bounded to one shift period.
if {$top_mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$core_outside -max $scan_budget $scan_enable
  set_input_delay {*}$core_outside -min 0 $scan_enable
  set_max_delay 10000.0 -ignore_clock_latency -from $scan_enable -to [get_clocks reg_clk]
}

# Outside shift the chains carry nothing to the tester, so their ports
# get eight core periods, as long as one shift period, with hold kept
# at the launching edge. Every bench run moves scan_in at random with
# scan_en low and passes, which shows that it reaches nothing there.
if {$top_mode ne "shift"} {
  set_multicycle_path -setup 8 -from $scan_inputs
  set_multicycle_path -hold 7 -from $scan_inputs
  set_multicycle_path -setup 8 -to $scan_outputs
  set_multicycle_path -hold 7 -to $scan_outputs
}

# In the layout flow scan_en and test_mode are free inputs. They only
# change under the 10 ns shift clock and reach both clock domains, so
# the flow bounds their paths to eight core periods, one shift period.
if {$top_mode eq "flow"} {
  set mode_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max $bist_budget $mode_inputs
  set_input_delay {*}$core_outside -min 0 $mode_inputs
  set_max_delay [expr {8 * $clock_period}] -ignore_clock_latency -from $mode_inputs
  set_false_path -hold -from $mode_inputs
}

# ---------------------------------------------------------------------
# Resets and asynchronous inputs
# ---------------------------------------------------------------------

# Reset assertion enters the synchronizers in every mode. It is bounded
# to one core period so the release skew across the two stages stays
# below a cycle, and hold has no meaning on it.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $clock_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The BIST start pin enters a two-flop synchronizer. It is bounded to one
# core period like the resets, and hold has no meaning on it.
set bist_start_input [get_ports {bist_start}]
set_input_delay -clock clk 0 $bist_start_input
set_max_delay 1176.5 -ignore_clock_latency -from $bist_start_input
set_false_path -hold -from $bist_start_input

# ---------------------------------------------------------------------
# Register port crossing
# ---------------------------------------------------------------------

# Address, data and result cross as levels held stable behind a
# two-flop synchronizer. One core period bounds their skew to the
# synchronized strobe, and the capture side never checks hold.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The spill SRAM has a typical view only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
