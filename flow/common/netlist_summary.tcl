# =====================================================================
# netlist_summary.tcl: cell, flop and threshold counts of a netlist
# =====================================================================

lassign $argv netlist_file top

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Instances of kit cells and macros
set cells 0
set flops 0
set gates 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
foreach {match master vt} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(} $text] {
  incr cells
  incr by_vt($vt)
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
  }
  if {[regexp {^ICG} $master]} {
    incr gates
  }
}
foreach {match master} [regexp -all -inline -line {^\s*(fakeram_\w+)\s+\S+\s*\(} $text] {
  incr macros
}

puts [format "%-22s %s" "level" $top]
puts [format "%-22s %d" "cells" $cells]
puts [format "%-22s %d" "flops and latches" $flops]
puts [format "%-22s %d" "clock gates" $gates]
puts [format "%-22s %d" "SRAMs" $macros]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts [format "%-22s %d (%.1f%%)" $name $by_vt($vt) [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0}]]
}
