# Two north pins swapped

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Read the shapes of channel 1's and channel 2's valid pins
set names {snp1_valid snp2_valid}
set shapes {}
foreach name $names {
  set port [$block findBTerm $name]
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
}

# Give each pin the other's shape
foreach name $names shape [lreverse $shapes] {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus FIRM
  puts "Swapped: $name now at [expr {[lindex $shape 1] / 1000.0}] um"
}
write_db $::env(CASE_OUT)
