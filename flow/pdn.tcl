# Orpine-SF power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to the bump layer
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0 -extend_to_boundary

# Run wide M9 straps under the bump columns
# VDD bumps sit at x = 25 and 125 um, VSS bumps at x = 75 and 175 um. Offsets count from the core's left edge.
set bump_strap 3.0
add_pdn_stripe -grid core -layer M9 -width $bump_strap -pitch 100 -nets VDD -extend_to_boundary \
  -offset [expr {25 - $bump_strap / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap -pitch 100 -nets VSS -extend_to_boundary \
  -offset [expr {75 - $bump_strap / 2 - $core_left}]

# Add narrower M9 pairs midway between the bump columns
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 50 -number_of_straps 3 -extend_to_boundary \
  -offset [expr {50 - 1.6 - 1.0 - $core_left}]

# Join the layers
# Cuts of the wide vias stand apart by the pitch that the deck's via spacing needs, above M6 and between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins with M5 straps across each macro
# Keep the straps 2.16 um off the pin edge, so that the pins have free M5 tracks above them. The macro grids' halo
# clears the core grid's straps from the rowless strip beside each pin edge too. Above the macros it stays under the
# 2 um row halo, so that the first rail above still gets its vias.
set pin_margin 2.16
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set side_halo [expr {double([[$inst getHalo] xMin]) / $dbu}]
    break
  }
}
set grid_halo [list $side_halo 0 $side_halo 1.08]
set strap_pitch 2.7
set strap_pair [expr {0.12 + 0.072 + 0.12}]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set west_offset $pin_margin
set east_offset [expr {$macro_width - $pin_margin - $strap_pair - 2 * $strap_pitch}]

# Grid macros with pins on the west edge
define_pdn_grid -name macros_west -macro -cells fakeregfile_128x64 -orient {R0 MX} -halo $grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid macros_west -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $west_offset
add_pdn_connect -grid macros_west -layers {M4 M5}
add_pdn_connect -grid macros_west -layers {M5 M6}

# Grid macros with pins on the east edge
define_pdn_grid -name macros_east -macro -cells fakeregfile_128x64 -orient {MY R180} -halo $grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid macros_east -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_offset
add_pdn_connect -grid macros_east -layers {M4 M5}
add_pdn_connect -grid macros_east -layers {M5 M6}
