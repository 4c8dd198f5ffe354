# =====================================================================
# pins.tcl: top pins by edge, following the data flow
# =====================================================================

# Mesh channels enter and leave on the north edge over the ingress and
# egress, the memory port faces the arbiter in the south band, and the
# register and test pins face the west column. Pins on the north and
# south edges are on M5, those on the west edge on M4, eight tracks apart.
set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set die_height  [ord::dbu_to_microns [$die yMax]]

set ::pin_pitch   0.384
set ::track_pitch 0.048
set ::track_start 0.012

# Ports of a group, bus bits from the lowest index up
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places names along the north or south edge from x and returns the next x
proc place_across {names edge_y x} {
  foreach name $names {
    set track [expr {round(($x - $::track_start) / $::track_pitch)}]
    set centre [expr {$::track_start + $::track_pitch * $track}]
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.384} \
      -location [list $centre $edge_y] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
  return $x
}

# Places names down the west edge from y and returns the next y
proc place_down {names y} {
  foreach name $names {
    set track [expr {round(($y - $::track_start) / $::track_pitch)}]
    set centre [expr {$::track_start + $::track_pitch * $track}]
    place_pin -pin_name $name -layer M4 -pin_size {0.384 0.024} \
      -location [list 0 $centre] -force_to_die_boundary
    set y [expr {$y - $::pin_pitch}]
  }
  return $y
}

# ---------------------------------------------------------------------
# North edge: mesh port
# ---------------------------------------------------------------------
set input_pins  [ports_of {mesh_req_in_valid mesh_req_in_flit* mesh_req_in_credit
                           mesh_rsp_in_valid mesh_rsp_in_flit* mesh_rsp_in_credit}]
set clock_pins  [ports_of {clk rst_n}]
set output_pins [ports_of {mesh_fwd_out_valid mesh_fwd_out_flit* mesh_fwd_out_credit
                           mesh_rsp_out_valid mesh_rsp_out_flit* mesh_rsp_out_credit}]

set centre  [expr {$die_width / 2}]
set clock_x [expr {$centre - $::pin_pitch / 2}]
set input_x [expr {$clock_x - $::pin_pitch * (4 + [llength $input_pins])}]

place_across $input_pins $die_height $input_x
set next_x [place_across $clock_pins $die_height $clock_x]
place_across $output_pins $die_height [expr {$next_x + 3 * $::pin_pitch}]

# ---------------------------------------------------------------------
# South edge: memory port
# ---------------------------------------------------------------------
set memory_pins [ports_of {mc_req_valid mc_req_ready mc_req_data*
                           mc_cpl_valid mc_cpl_ready mc_cpl_data*}]
set memory_x [expr {$centre - $::pin_pitch * [llength $memory_pins] / 2}]
place_across $memory_pins 0 $memory_x

# ---------------------------------------------------------------------
# West edge: register port, then test pins
# ---------------------------------------------------------------------

# The register port sits at the top of the column beside the north band
set register_pins [ports_of {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata*
                             reg_rdata* reg_err}]
set test_pins     [ports_of {test_mode scan_en bist_start bist_done bist_fail scan_in* scan_out*}]

set top_y  [expr {$die_height - 4.0}]
set next_y [place_down $register_pins $top_y]
place_down $test_pins [expr {$next_y - 2 * $::pin_pitch}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {$pins eq "" || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 101 "port [$bterm getName] has no pin"
  }
}
