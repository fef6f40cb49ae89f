# Orpine-SF pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Return a bus's bits from the netlist, LSB first
proc orpine_bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set port_name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $port_name -> index
    lappend bits [list $index $port_name]
  }
  if {[llength $bits]} {
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    utl::error FLW 901 "Port $name is missing from the netlist."
  }
  return [list [get_full_name $port]]
}

# List the north pins west to east
set north_groups {}
for {set p 0} {$p < 4} {incr p} {
  lappend north_groups snp${p}_valid snp${p}_addr snp${p}_opcode snp${p}_rid snp${p}_credit \
    rsp${p}_valid rsp${p}_rid rsp${p}_forwarded
}
lappend north_groups fwd_valid fwd_addr fwd_opcode fwd_rid fwd_ready
lappend north_groups fill_valid fill_addr fill_set fill_way
lappend north_groups cfg_valid cfg_rid cfg_data
set north_pins {}
foreach group $north_groups {
  lappend north_pins {*}[orpine_bus_bits $group]
}
set south_pins {}
foreach group {clk rst_n scan_en test_mode scan_in scan_out} {
  lappend south_pins {*}[orpine_bus_bits $group]
}
if {[llength $north_pins] != 389 || [llength $south_pins] != 20} {
  utl::error FLW 902 "Expected 389 north and 20 south pins, found [llength $north_pins] and [llength $south_pins]."
}
if {[llength $north_pins] + [llength $south_pins] != [llength [get_ports *]]} {
  utl::error FLW 903 "The netlist has ports that the pin order leaves out."
}

# Spread the north pins evenly over the core's width
set pitch [expr {($core_right - $core_left) / [llength $north_pins]}]
set index 0
foreach pin $north_pins {
  set x [expr {$core_left + ($index + 0.5) * $pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  incr index
}

# Spread the south pins east of the macro row
# The macro pairs lie under the four snoop channels, the first 248 north pins.
set south_left [expr {$core_left + 248 * $pitch + 4.0}]
set south_pitch [expr {($core_right - $south_left) / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set x [expr {$south_left + ($index + 0.5) * $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  incr index
}
puts [format "Pins: %d north at %.3f um pitch, %d south from x = %.1f um" \
  [llength $north_pins] $pitch [llength $south_pins] $south_left]
