# Clock gate with SE through one more inverter

foreach name {LAYOUT_DEF GATE_CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GATE ENABLE CASE FAIL: set $name"
    exit 1
  }
}
set work $::env(GATE_CHECK_WORK)
set damaged [file normalize $work/gate_enable_inverted.def]
set checker [file normalize [file join [file dirname [info script]] .. .. scripts check_gate_enable.tcl]]
file mkdir $work
file delete -force $damaged
source [file join [file dirname $checker] read_layout.tcl]
set block [ord::get_db_block]

# Pick the last clock gate by name
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG*_ASAP7* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  puts "GATE ENABLE CASE FAIL: the layout holds no clock gate to damage"
  exit 1
}
set gate [$block findInst [lindex [lsort $gates] end]]
set gate_name [string map {\\ {}} [$gate getName]]
set enable [$gate findITerm SE]
set old [$enable getNet]
if {$old eq "NULL"} {
  puts "GATE ENABLE CASE FAIL: $gate_name has no SE net to invert"
  exit 1
}

# Put an inverter beside it between its old SE net and a new one
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] gate_enable_case_inv]
lassign [$gate getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block gate_enable_case_inverted]
set touch [$gate isDoNotTouch]
$gate setDoNotTouch 0
$enable disconnect
[$inverter findITerm A] connect $old
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
$gate setDoNotTouch $touch
puts "Damaged: $gate_name/SE now on net [$inverted getName] from [$inverter getName] (INVx1_ASAP7_75t_R)\
  on net [string map {\\ {}} [$old getName]]"
write_def $damaged

# Run the check on the damaged layout and require its refusal of that gate
set ::env(LAYOUT_DEF) $damaged
set status [catch {exec [info nameofexecutable] -exit -no_init -threads 4 $checker 2>@1} output]
set log [open $work/gate_enable_inverted.log w]
puts $log $output
close $log
foreach line [split $output \n] {
  if {[regexp {^(  FAIL|GATE ENABLE CHECK)} $line]} {
    puts $line
  }
}
set expected "  FAIL  $gate_name ([[$gate getMaster] getName]): SE on net gate_enable_case_inverted is scan_en through"
if {$status && [string first $expected $output] >= 0 && [string first "inverters, an inversion" $output] >= 0
    && [regexp -line {^GATE ENABLE CHECK FAIL: 1 of \d+ clock gates have SE off scan_en$} $output]} {
  puts "GATE ENABLE CASE PASS: the check refused $gate_name with SE inverted"
  exit 0
}
puts "GATE ENABLE CASE FAIL: the check did not refuse $gate_name as expected, see $work/gate_enable_inverted.log"
exit 1
