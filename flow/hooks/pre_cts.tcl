# Clock tree settings

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked apart from the registers that feed them,
# and every macro input would then need hold buffers. post_cts.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::macro_clock_pins [list $iterm $net]
      }
    }
  }
}
foreach entry $::macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
