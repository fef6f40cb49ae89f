# Orpine-SF snoop cache macros, 1.1 GHz grade

# Place the macros with release 1.0's script
# It derives each pair's place from the core, which the grade takes from release 1.1.
source [file join $::env(DESIGN_DIR) macros.tcl]

# Check the places against release 1.1's
set expected {
  {slice[0].u_snoop_cache.u_snoop_copy.u_macro 9.072 MY}
  {slice[0].u_snoop_cache.u_fill_copy.u_macro 26.460 R0}
  {slice[1].u_snoop_cache.u_snoop_copy.u_macro 35.910 MY}
  {slice[1].u_snoop_cache.u_fill_copy.u_macro 53.298 R0}
  {slice[2].u_snoop_cache.u_snoop_copy.u_macro 62.748 MY}
  {slice[2].u_snoop_cache.u_fill_copy.u_macro 80.136 R0}
  {slice[3].u_snoop_cache.u_snoop_copy.u_macro 89.586 MY}
  {slice[3].u_snoop_cache.u_fill_copy.u_macro 106.974 R0}
}
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set placed [string map {\\ ""} [$inst getName]] $inst
  }
}
foreach entry $expected {
  lassign $entry name x orientation
  if {![dict exists $placed $name]} {
    utl::error FLW 930 "Macro $name is missing."
  }
  set inst [dict get $placed $name]
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round(2.16 * $dbu) || [$inst getOrient] ne $orientation} {
    utl::error FLW 931 "Macro $name is at ($inst_x, $inst_y) [$inst getOrient], not at release 1.1's place."
  }
}
puts "Macros: all eight at release 1.1's places"
