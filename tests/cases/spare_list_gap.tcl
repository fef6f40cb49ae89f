# Spare list with groups g00 to g05 and g07 only

# Keep the header and the lines of the seven groups
set file [open $::env(SPARE_CASE_LIST)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set kept [list [lindex $lines 0]]
foreach line [lrange $lines 1 end] {
  if {[lindex [split $line ,] 3] in {g00 g01 g02 g03 g04 g05 g07}} {
    lappend kept $line
  }
}
set out [open $::env(SPARE_CASE_OUT) w]
puts $out [join $kept "\n"]
close $out
puts "Damaged: kept the [expr {[llength $kept] - 1}] lines of groups g00 to g05 and g07 of $::env(SPARE_CASE_LIST)"
