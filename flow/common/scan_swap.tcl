# =====================================================================
# scan_swap.tcl: replace plain flops by their scan twins
# =====================================================================

# DFFHQNx1..3 become SDFHx1..3 of the same threshold. Both have QN only,
# so the function is unchanged. The masters differ in pin count, which
# the database refuses to swap, so each flop is rebuilt under its own
# name. SE joins scan_en here; SI is wired when the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "scan_en drives no net"
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      if {[[$inst getMaster] isSequential]} {
        incr kept
      }
      continue
    }
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]

    # Connections and place of the old flop
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $links {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
  }
  utl::info FLW 11 "scan flops swapped in: $swapped, other sequential cells kept: $kept"

  # Clock gates that synthesis inferred come with their test enable tied
  # low. Shift needs every gate open, so each SE moves to scan_en.
  set gates 0
  set orphan_ties {}
  foreach inst [$block getInsts] {
    if {![string match "ICGx*" [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
      continue
    }
    if {$old_net ne "NULL"} {
      $test_enable disconnect
      lappend orphan_ties $old_net
    }
    $test_enable connect $scan_enable
    incr gates
  }

  # Tie cells left driving nothing go
  foreach net [lsort -unique $orphan_ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 12 "clock-gate test enables moved to scan_en: $gates"
}
