# Spare gate output loaded by a logic cell

read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_g05_nand2_0]
set output [$spare findITerm Y]
lassign [$spare getLocation] spare_x spare_y

# Find the nearest logic gate with an input A
set nearest ""
set best -1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_g* [$inst getName]] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} $master]} {
    continue
  }
  if {[$inst findITerm A] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best < 0 || $distance < $best} {
    set best $distance
    set nearest $inst
  }
}

# Move its input A onto a new net from the spare's output
# The spare is dont_touch, which bars the change, so it is lifted for the edit and set again.
set load [$nearest findITerm A]
set old [$load getNet]
set net [odb::dbNet_create $block spare_g05_nand2_0_load]
$spare setDoNotTouch 0
$load disconnect
$output disconnect
$output connect $net
$load connect $net
$spare setDoNotTouch 1
puts [format "Damaged: spare_g05_nand2_0/Y now drives %s/A (%s, %.2f um away) on net %s, taken off net %s" \
  [$nearest getName] [[$nearest getMaster] getName] [expr {$best / double([$block getDbUnitsPerMicron])}] \
  [$net getName] [expr {$old eq "NULL" ? "none" : [$old getName]}]]
write_db $::env(SPARE_CASE_OUT)
