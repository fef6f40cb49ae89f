# Spare list with faults on its own lines

# Read the list and index its lines by instance
set file [open $::env(SPARE_CASE_LIST)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set line_of [dict create]
for {set k 1} {$k < [llength $lines]} {incr k} {
  dict set line_of [lindex [split [lindex $lines $k] ,] 0] $k
}

# Change one field of a listed spare's line
proc change_field {name field value} {
  set k [dict get $::line_of $name]
  set fields [split [lindex $::lines $k] ,]
  lset fields $field $value
  lset ::lines $k [join $fields ,]
}

# Damage the header and one line in each of eleven groups
lset lines 0 [string map {tie_nets ties} [lindex $lines 0]]
set k [dict get $line_of spare_g01_and2]
lset lines $k [join [lrange [split [lindex $lines $k] ,] 0 6] ,]
change_field spare_g02_and4 2 AND4x2_ASAP7_75t_R
change_field spare_g03_ao21 3 g3
change_field spare_g04_aoi22 4 x
change_field spare_g05_buf 6 N
change_field spare_g06_inv_0 7 A=
change_field spare_g07_nand2_0 0 spare_g07_nand3
lappend lines [lindex $lines [dict get $line_of spare_g08_nor2_0]]
change_field spare_g09_oa21 7 "\"[lindex [split [lindex $lines [dict get $line_of spare_g09_oa21]] ,] 7]"
lset lines [dict get $line_of spare_g10_xor2] ""

# Write the damaged copy
set out [open $::env(SPARE_CASE_OUT) w]
puts $out [join [lsearch -all -inline -not -exact $lines ""] "\n"]
close $out
puts "Damaged: header renamed, and lines of spare_g01_and2 to spare_g10_xor2 cut, changed, repeated or dropped, from\
  $::env(SPARE_CASE_LIST)"
