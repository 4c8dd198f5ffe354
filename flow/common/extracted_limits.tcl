# =====================================================================
# extracted_limits.tcl: slew and load repair on the open extractor
# =====================================================================

# The router's own extraction spreads a long wire's coupling along the
# wire, while the open extractor that sign-off runs puts it at one node,
# so a long net beside busy neighbours can pass here and fail sign-off.
# Slew and capacitance are therefore checked on the open extractor's
# SPEF, with a margin below each limit, and every pin over the margin
# gets a buffer half way along its wire, or at the nearest free place.
set ::limits_dir $::env(RESULTS_DIR)/extracted_limits
file mkdir $::limits_dir
set ::limits_buffer BUFx8_ASAP7_75t_R

# ---------------------------------------------------------------------
# Extraction of the routed design
# ---------------------------------------------------------------------
proc extract_routed {round} {
  set def $::limits_dir/round$round.def
  set spef $::limits_dir/round$round.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_LIBS) $::env(LIB_FILES)
  exec {*}$::env(EXTRACTOR_CMD) $::env(COMMON_DIR)/extract_spef.tcl \
    > $::limits_dir/round$round.log 2>@1
  read_spef $spef
}

# ---------------------------------------------------------------------
# Pins within the margin of their limit
# ---------------------------------------------------------------------

# Each entry is {pin kind slack limit}. The report lists the worst pins
# first, so it is read again at twice the length while its last line is
# still within the margin.
proc pins_over_margin {} {
  set margin(slew) $::env(EXTRACTED_SLEW_MARGIN)
  set margin(cap)  $::env(EXTRACTED_CAP_MARGIN)
  set count 100
  while {1} {
    set file $::limits_dir/limits.rpt
    report_check_types -max_slew -max_capacitance -max_count $count -digits 3 > $file
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream

    set found {}
    set kind ""
    set listed(slew) 0
    set listed(cap) 0
    set last_within(slew) 0
    set last_within(cap) 0
    foreach line $lines {
      if {$line eq "max slew"} {
        set kind slew
        continue
      }
      if {$line eq "max capacitance"} {
        set kind cap
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
              $line -> pin limit value slack]} {
        continue
      }
      if {$kind eq ""} {
        utl::error FLW 45 "limit report line outside a section: $line"
      }
      incr listed($kind)
      set within [expr {$slack < $margin($kind) / 100.0 * $limit}]
      set last_within($kind) $within
      if {$within} {
        lappend found [list $pin $kind $slack $limit]
      }
    }
    if {!($listed(slew) == $count && $last_within(slew)) &&
        !($listed(cap) == $count && $last_within(cap))} {
      return $found
    }
    set count [expr {$count * 2}]
  }
}

# ---------------------------------------------------------------------
# Buffers half way along the wires
# ---------------------------------------------------------------------
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc microns {xy} {
  return [list [ord::dbu_to_microns [lindex $xy 0]] [ord::dbu_to_microns [lindex $xy 1]]]
}

# A load over its slew limit gets a buffer half way from its driver, and
# the loads of one net over the limit share one. A driver over either
# limit gets a buffer at the middle of its loads, which then carries them.
proc buffer_pins {found} {
  set block [ord::get_db_block]
  set loads_of [dict create]
  set drivers {}
  foreach entry $found {
    set iterm [$block findITerm [lindex $entry 0]]
    if {$iterm eq "NULL"} {
      utl::error FLW 46 "pin [lindex $entry 0] over its limit is not an instance pin"
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[lsearch -exact $drivers $net] < 0} {
        lappend drivers $net
      }
    } else {
      dict lappend loads_of [$net getName] $iterm
    }
  }

  set added 0
  foreach net $drivers {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    insert_buffer -buffer_cell $::limits_buffer -net [$net getName] \
      -location [microns [centroid $loads]] \
      -buffer_name extracted_limit -net_name extracted_limit
    dict unset loads_of [$net getName]
    incr added
  }
  dict for {name loads} $loads_of {
    set net [$block findNet $name]
    lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
    lassign [centroid $loads] load_x load_y
    set middle [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    set pins {}
    foreach iterm $loads {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $::limits_buffer -load_pins $pins \
      -location [microns $middle] \
      -buffer_name extracted_limit -net_name extracted_limit
    incr added
  }
  return $added
}

# ---------------------------------------------------------------------
# Rounds of check, repair and routing
# ---------------------------------------------------------------------
set rounds 3
for {set round 1} {1} {incr round} {
  extract_routed $round
  set found [pins_over_margin]
  foreach entry $found {
    utl::info FLW 47 [format "round %d: %s %s slack %.1f of limit %.1f" $round {*}$entry]
  }
  if {[llength $found] == 0 || $round > $rounds} {
    break
  }
  set added [buffer_pins $found]
  utl::info FLW 48 "round $round: $added buffers for [llength $found] pins within the margin"
  detailed_placement
  global_route
  detailed_route
}

set violated 0
foreach entry $found {
  if {[lindex $entry 2] < 0} {
    incr violated
  }
}
if {$violated} {
  utl::warn FLW 49 "$violated pins over their limit on the open extractor after $rounds rounds"
}
utl::info FLW 50 "[llength $found] pins within the margin of their limit after [expr {$round - 1}] rounds of repair"
