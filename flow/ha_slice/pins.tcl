# =====================================================================
# pins.tcl: slice pins by edge, following the data flow
# =====================================================================

# Channels to and from the top's north band enter on the north edge,
# with inputs west of the clock and outputs east of it. The memory port
# faces the south band. Pins are on M5, four tracks apart.
namespace eval slice_pins {
  variable layer   M5
  variable pitch   0.192
  variable size    {0.024 0.384}
  variable track_x 0.012
  variable track   0.048

  # Ports of the named scalars and buses, bus bits from the lowest up
  proc ports_of {names} {
    set ports {}
    set bterms [[ord::get_db_block] getBTerms]
    foreach name $names {
      set group {}
      foreach bterm $bterms {
        if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
          lappend group [$bterm getName]
        }
      }
      if {![llength $group]} {
        utl::error FLW 3 "no port named $name"
      }
      lappend ports {*}[lsort -dictionary $group]
    }
    return $ports
  }

  # Places ports along an edge from x, one pitch apart; returns the next x
  proc place_row {ports edge_y x} {
    variable layer
    variable pitch
    variable size
    variable track_x
    variable track
    foreach port $ports {
      set centre [expr {$track_x + $track * round(($x - $track_x) / $track)}]
      place_pin -pin_name $port -layer $layer -pin_size $size \
        -location [list $centre $edge_y] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
    return $x
  }
}

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_pitch  $slice_pins::pitch

# ---------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------
set test_pins   [slice_pins::ports_of {scan_en test_mode scan_in scan_out bist_start bist_done bist_fail}]
set input_pins  [slice_pins::ports_of {wake req_valid req_restart req req_credit rsp_in_valid rsp_in}]
set clock_pins  [slice_pins::ports_of {clk rst}]
set output_pins [slice_pins::ports_of {verdict_valid verdict retire pool_status ready parity_error
                                       fwd_valid fwd fwd_credit rsp_valid rsp rsp_credit}]

set centre  [expr {$die_width / 2}]
set clock_x [expr {$centre - $pin_pitch / 2}]
set input_x [expr {$clock_x - $pin_pitch * (2 + [llength $input_pins])}]
set test_x  [expr {$input_x - $pin_pitch * (2 + [llength $test_pins])}]

slice_pins::place_row $test_pins $die_height $test_x
slice_pins::place_row $input_pins $die_height $input_x
set next_x [slice_pins::place_row $clock_pins $die_height $clock_x]
slice_pins::place_row $output_pins $die_height [expr {$next_x + 2 * $pin_pitch}]

# ---------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------
set memory_pins [slice_pins::ports_of {mem_req_valid mem_req mem_req_credit cpl_valid cpl_tracker}]
set memory_x [expr {$centre - $pin_pitch * [llength $memory_pins] / 2}]
slice_pins::place_row $memory_pins 0 $memory_x

# Every port must have a place
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 1 "port [$bterm getName] has no pin"
  }
}
