# Spare list with a group beyond the layout's

# Read the list and find its last group
set file [open $::env(SPARE_CASE_LIST)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set groups [lsort -dictionary -unique [lmap line [lrange $lines 1 end] { lindex [split $line ,] 3 }]]
set last [lindex $groups end]
scan [string range $last 1 end] %d index
set next [format g%02d [expr {$index + 1}]]

# Copy that group's lines under the next group's names
set added {}
foreach line $lines {
  set fields [split $line ,]
  if {[lindex $fields 3] ne $last} {
    continue
  }
  lappend added [string map [list spare_${last}_ spare_${next}_ ,$last, ,$next,] $line]
}
set out [open $::env(SPARE_CASE_OUT) w]
puts $out [join [concat $lines $added] "\n"]
close $out
puts "Damaged: added group $next as a copy of the [llength $added] lines of group $last to $::env(SPARE_CASE_LIST)"
