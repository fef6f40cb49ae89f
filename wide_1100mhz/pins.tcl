# Orpine-SF pin placement, 3:1 outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Pitches and the channel pins' centre
# A snoop channel's 62 pins span its macro pair, which needs about 26.8 um, so they keep the base's pitch of nine M5
# tracks. The forward, fill and configuration pins come at six tracks, which brings the fill pins about 7 um closer to
# port 0's decision register. The four channels are centred on the VSS bump at x = 75 um, which feeds the macros.
set channel_pitch 0.432
set packed_pitch 0.288
set channel_centre 75.0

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
set channel_pins {}
for {set p 0} {$p < 4} {incr p} {
  foreach group [list snp${p}_valid snp${p}_addr snp${p}_opcode snp${p}_rid snp${p}_credit rsp${p}_valid \
      rsp${p}_rid rsp${p}_forwarded] {
    lappend channel_pins {*}[orpine_bus_bits $group]
  }
}
set packed_pins {}
foreach group {fwd_valid fwd_addr fwd_opcode fwd_rid fwd_ready fill_valid fill_addr fill_set fill_way cfg_valid cfg_rid
    cfg_data} {
  lappend packed_pins {*}[orpine_bus_bits $group]
}
set south_pins {}
foreach group {clk rst_n scan_en test_mode scan_in scan_out} {
  lappend south_pins {*}[orpine_bus_bits $group]
}
if {[llength $channel_pins] != 248 || [llength $packed_pins] != 141 || [llength $south_pins] != 20} {
  utl::error FLW 902 "Expected 248 channel, 141 other north and 20 south pins, found [llength $channel_pins],\
    [llength $packed_pins] and [llength $south_pins]."
}
if {[llength $channel_pins] + [llength $packed_pins] + [llength $south_pins] != [llength [get_ports *]]} {
  utl::error FLW 903 "The netlist has ports that the pin order leaves out."
}

# Place the channel pins, then the packed ones
set north_start [expr {$channel_centre - [llength $channel_pins] / 2 * $channel_pitch}]
set x [expr {$north_start + $channel_pitch / 2}]
foreach pin $channel_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $channel_pitch}]
}
set channels_end [expr {$x - $channel_pitch / 2}]
set x [expr {$channels_end + $packed_pitch / 2}]
foreach pin $packed_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $packed_pitch}]
}
set north_end [expr {$x - $packed_pitch / 2}]
if {$north_start < [expr {double([$core xMin]) / $dbu}] || $north_end > $core_right} {
  utl::error FLW 904 [format "North pins from %.3f to %.3f um leave the core." $north_start $north_end]
}

# Spread the south pins east of the macro row
# The macro pairs lie under the channel pins.
set south_left [expr {$channels_end + 4.0}]
set south_pitch [expr {($core_right - $south_left) / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set x [expr {$south_left + ($index + 0.5) * $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  incr index
}
puts [format "Pins: 248 channel pins from x = %.3f to %.3f um at %.3f um, 141 more to x = %.3f um at %.3f um" \
  $north_start $channels_end $channel_pitch $north_end $packed_pitch]
puts [format "Pins: 20 south from x = %.3f um at %.3f um" $south_left $south_pitch]
