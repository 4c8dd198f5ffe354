# =====================================================================
# flat_timing.tcl: setup and hold of the top with its slices flat
# =====================================================================

# Inputs come from the environment, one corner a session. FLAT_SPEFS
# pairs a hierarchy path with a file ("." is the top), and FLAT_CHECKS
# names setup, hold or both.
proc fail {message} {
  set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
  puts "FAIL check-flat-timing $corner: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_ROLE FLAT_TOP FLAT_NETLISTS FLAT_LEFS FLAT_LIBS FLAT_SDC FLAT_MODE
              FLAT_SPEFS FLAT_CHECKS FLAT_CLOCKS FLAT_BLOCK FLAT_BLOCK_COUNT FLAT_SRAMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(FLAT_NETLISTS) $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
foreach {instance path} $::env(FLAT_SPEFS) {
  if {![file exists $path]} {
    fail "no parasitics for $instance: $path"
  }
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Every copy of the block must be linked to its netlist, not left
# empty. Linking gives each copy after the first a module of its own
# (ha_slice_u_slice1 and so on).
set block_copies [get_cells -hierarchical -filter "is_hierarchical == true && ref_name =~ $::env(FLAT_BLOCK)*"]
if {[llength $block_copies] != $::env(FLAT_BLOCK_COUNT)} {
  fail "[llength $block_copies] copies of $::env(FLAT_BLOCK), $::env(FLAT_BLOCK_COUNT) expected"
}
foreach copy $block_copies {
  if {[llength [get_cells -quiet -of_objects [get_nets -quiet [get_full_name $copy]/*]]] == 0} {
    fail "[get_full_name $copy] holds no cells"
  }
}

# Parasitics are named for the top and for every copy
set named [dict create {*}$::env(FLAT_SPEFS)]
foreach instance [concat . [lmap copy $block_copies { get_full_name $copy }]] {
  if {![dict exists $named $instance]} {
    fail "no parasitics named for $instance"
  }
}

# ---------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------

# Each file names its nets from its own level. The router reads the
# hierarchy with "/" only, so a file with another divider is refused.
foreach {instance path} $::env(FLAT_SPEFS) {
  if {[catch {exec grep -m1 {^\*DIVIDER} $path} divider] || [lindex $divider 1] ne "/"} {
    fail "$path has no *DIVIDER / line"
  }
}

proc read_parasitics {} {
  foreach {instance path} $::env(FLAT_SPEFS) {
    if {$instance eq "."} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }
}
read_parasitics

set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
source $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SRAM margin. Every SRAM has a typical view only and takes 10% at every
# level, but the top's constraints name only its own SRAM, so the
# directory SRAMs inside the slices get theirs here. Every cell outside
# the kit's standard cells must be one of the listed SRAMs, and each
# listed SRAM must be placed.
set srams {}
foreach macro [get_cells -hierarchical -filter "is_hierarchical == false && ref_name !~ *_ASAP7_75t_*"] {
  set model [get_property $macro ref_name]
  if {$model ni $::env(FLAT_SRAMS)} {
    fail "[get_full_name $macro] is a $model, which takes no SRAM margin"
  }
  dict incr srams $model
}
foreach model $::env(FLAT_SRAMS) {
  if {![dict exists $srams $model]} {
    fail "no instance of $model"
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$model]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$model]
}
set sram_count [tcl::mathop::+ {*}[dict values $srams]]

# A load set by the constraints counts only once the files are read again
read_parasitics

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------
set results {}
set failed 0
foreach check $::env(FLAT_CHECKS) {
  switch $check {
    setup {
      set delay max
    }
    hold {
      set delay min
    }
    default {
      fail "unknown check $check"
    }
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path found"
  }
  set slack [expr {[worst_slack -$delay] * [sta::time_ui_sta 1] * 1e9}]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3
  lappend results [format "%s WNS %.3f ns" $check $slack]
  if {$slack < 0} {
    set failed 1
  }
}

set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false"]]
set summary "[join $results {, }] (mode $::env(FLAT_MODE), $cells cells, $sram_count SRAMs at 10%, clocks $::env(FLAT_CLOCKS))"
if {$failed} {
  puts "FAIL check-flat-timing $::env(FLAT_CORNER): $summary"
  exit 1
}
puts "PASS check-flat-timing $::env(FLAT_CORNER): $summary"
