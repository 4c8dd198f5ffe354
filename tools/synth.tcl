# =====================================================================
# synth.tcl: gatesyn synthesis of one level
# =====================================================================

# The make include sets every SYNTH_* variable from the level's settings.
set top          $::env(SYNTH_TOP)
set out_dir      $::env(SYNTH_OUT_DIR)
set sources      $::env(SYNTH_FILES)
set black_boxes  [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set macro_libs   [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# Cell libraries first, since the first sets the time unit (ps)
read_liberty {*}$::env(SYNTH_CELL_LIBS)
if {[llength $macro_libs]} {
  read_liberty {*}$macro_libs
}

# Flops without a scan twin (DFFHQx4, DFFLQx4), latches and scan flops
# stay out, because scan is inserted by swapping flops in the layout.
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Raise the price of leaky twins to hold SLVT under its share of cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# Enables of 16 bits or more become clock gates (ICGx1). Their test
# enables are tied low here and joined to scan_en by the layout.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
