# Spare list without the layout's last group

# Read the list and find its last group
set file [open $::env(SPARE_CASE_LIST)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set groups [lsort -dictionary -unique [lmap line [lrange $lines 1 end] { lindex [split $line ,] 3 }]]
set last [lindex $groups end]

# Drop every line of that group
set kept [lmap line $lines { if {[lindex [split $line ,] 3] eq $last} continue; set line }]
set out [open $::env(SPARE_CASE_OUT) w]
puts $out [join $kept "\n"]
close $out
puts "Damaged: dropped the [expr {[llength $lines] - [llength $kept]}] lines of group $last, the last of\
  [llength $groups], from $::env(SPARE_CASE_LIST)"
