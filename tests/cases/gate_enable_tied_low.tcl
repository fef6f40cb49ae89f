# Clock gate with SE tied low

foreach name {LAYOUT_DEF GATE_CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GATE ENABLE CASE FAIL: set $name"
    exit 1
  }
}
set work $::env(GATE_CHECK_WORK)
set damaged [file normalize $work/gate_enable_tied_low.def]
set checker [file normalize [file join [file dirname [info script]] .. .. scripts check_gate_enable.tcl]]
file mkdir $work
file delete -force $damaged
source [file join [file dirname $checker] read_layout.tcl]
set block [ord::get_db_block]

# Pick the first clock gate by name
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
set gate [$block findInst [lindex [lsort $gates] 0]]
set gate_name [string map {\\ {}} [$gate getName]]
set enable [$gate findITerm SE]
set old [$enable getNet]

# Move its SE onto a new net from a tie-low cell beside it
# A dont_touch mark on the gate or the old net would bar the edit, so the gate's is lifted and set again.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] gate_enable_case_tie]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block gate_enable_case_low]
[$tie findITerm L] connect $low
set touch [$gate isDoNotTouch]
$gate setDoNotTouch 0
$enable disconnect
$enable connect $low
$gate setDoNotTouch $touch
puts "Damaged: $gate_name/SE now on net [$low getName] from [$tie getName] (TIELOx1_ASAP7_75t_R),\
  taken off net [expr {$old eq "NULL" ? "none" : [$old getName]}]"
write_def $damaged

# Run the check on the damaged layout and require its refusal of that gate
set ::env(LAYOUT_DEF) $damaged
set status [catch {exec [info nameofexecutable] -exit -no_init -threads 4 $checker 2>@1} output]
set log [open $work/gate_enable_tied_low.log w]
puts $log $output
close $log
foreach line [split $output \n] {
  if {[regexp {^(  FAIL|GATE ENABLE CHECK)} $line]} {
    puts $line
  }
}
set expected "  FAIL  $gate_name ([[$gate getMaster] getName]): SE on net gate_enable_case_low:\
  net gate_enable_case_low is driven by the tie cell gate_enable_case_tie (TIELOx1_ASAP7_75t_R)"
if {$status && [string first $expected $output] >= 0
    && [regexp -line {^GATE ENABLE CHECK FAIL: 1 of \d+ clock gates have SE off scan_en$} $output]} {
  puts "GATE ENABLE CASE PASS: the check refused $gate_name with SE tied low"
  exit 0
}
puts "GATE ENABLE CASE FAIL: the check did not refuse $gate_name as expected, see $work/gate_enable_tied_low.log"
exit 1
