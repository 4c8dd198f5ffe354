# =====================================================================
# pdn.tcl: bump-fed power grid of the top
# =====================================================================

# ---------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------

# Sign-off reads the same bump list and feeds each rail there.
# Its comment lines give every bump as "# bump NET X Y".
set bump_file [file join [file dirname [info script]] bumps.toml]
set bumps {}
set file [open $bump_file]
while {[gets $file line] >= 0} {
  if {[regexp {^# bump (VDD|VSS) ([0-9.]+) ([0-9.]+)} $line -> net x y]} {
    lappend bumps [list $net $x $y]
  }
  regexp {^# straps M8 M9 width ([0-9.]+) pitch ([0-9.]+) offset ([0-9.]+)} $line -> strap_width strap_pitch strap_offset
}
close $file
if {![llength $bumps]} {
  utl::error FLW 131 "no bumps in $bump_file"
}

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set bump_xs [lsort -real -unique [lmap bump $bumps { lindex $bump 1 }]]
set bump_ys [lsort -real -unique [lmap bump $bumps { lindex $bump 2 }]]

# ---------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Rails and M5/M6 straps for the top's own cells in the bands and column.
# The M5 pairs stand 10.8 um apart, twice the M6 pitch, because their via
# stacks down to the rails cut the M4 tracks, and at 5.4 um the bands'
# busiest columns ended global routing over capacity. The drop leaves
# enough of the top's share.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole core, down onto the slices' M6 strap pins and the
# bands' M6 straps. A pair every 5.4 um takes about a fifth of the M7
# tracks, which the top's signals over the slices share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary

# M8 and M9 carry power only, in 2 um straps (the layers' widest) that
# alternate VDD and VSS at the pitch that the bump list gives. Their
# sheet resistance is that of M7, so the spreading from each bump needs
# all the metal the spacing rule allows.
# Offset of the first strap centre from the core edge
proc centre_offset {centre origin pitch} {
  set offset [expr {$centre - $origin}]
  expr {$offset - $pitch * floor($offset / $pitch)}
}

# VDD leads each pair, a quarter pitch before the first bump row and
# column, and VSS follows half a pitch later
set first_x [lindex $bump_xs 0]
set first_y [lindex $bump_ys 0]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [centre_offset [expr {$first_y - $strap_offset}] $core_y $strap_pitch] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [centre_offset [expr {$first_x - $strap_offset}] $core_x $strap_pitch] \
  -starts_with POWER -extend_to_boundary

# Via arrays above M6 are spread so their cuts keep the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------

# Slices: the top's M7 lands on their M6 strap pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {ha_slice} -halo {0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Spill SRAMs: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name spill -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {0.5 0.5}
add_pdn_connect -grid spill -layers {M4 M5}
