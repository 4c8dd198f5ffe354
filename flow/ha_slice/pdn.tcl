# =====================================================================
# pdn.tcl: slice power grid with M6 straps as its pins
# =====================================================================

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------

# The read data of each way leaves its SRAM on M4 and climbs to the tag
# compare just east of the column. The M5 pitch doubles over that strip,
# so that fewer via stacks take M3 and M4 tracks from the read data.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

set column_right $core_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set column_right [expr {max($column_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}

set strap_pitch  5.4
set strap_offset 0.3

# Straps that lie wholly over the SRAMs, then one pitch left out
set column_straps [expr {int(($column_right - $core_x - $strap_offset - 0.4) / $strap_pitch) + 1}]
set logic_offset  [expr {$strap_offset + ($column_straps + 1) * $strap_pitch}]
set logic_straps  [expr {int(($core_right - $core_x - $logic_offset) / $strap_pitch) + 1}]

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Over the SRAM column, then over the read path and the logic
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset -number_of_straps $column_straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $logic_offset -number_of_straps $logic_straps

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset 0.513 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------

# The SRAM supply pins are M4 bars, joined to the M5 straps above them
define_pdn_grid -name directory_ram -voltage_domains CORE -macro \
  -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid directory_ram -layers {M4 M5}
