#!/usr/bin/env tclsh
# Snoop cache macro view without power tables

# Read the kit's view
if {[llength $argv] != 2} {
    puts stderr "usage: macro_view.tcl KIT_LIBERTY OUTPUT"
    exit 2
}
lassign $argv source target
set handle [open $source r]
set lines [split [read $handle] "\n"]
close $handle

# Drop every internal_power group
# The specification counts each macro at 2 mW because the kit's view carries placeholder energies, not a power model.
set kept {}
set depth 0
set dropped 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set depth 1
        incr dropped
        continue
    }
    if {$depth > 0} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        continue
    }
    lappend kept $line
}

# Refuse a view that was not changed
if {$dropped == 0} {
    puts stderr "macro_view: no internal_power group found in $source"
    exit 1
}
file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "macro_view: wrote $target without $dropped internal_power groups"
