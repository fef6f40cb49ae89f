# Timing repair against the built clock tree

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Return the net that a chain of buffers starts from
proc buffered_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Hang each macro clock pin on the nearest register leaf of its own clock
# Only leaves that buffers alone drive from the macro's clock net qualify, never those behind a clock gate.
set leaf_drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaf_drivers [$net getName] [list $net [$driver getInst] [buffered_source $net]]
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaf_drivers {
    if {[lindex $leaf 2] ne $root} {
      continue
    }
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 0]
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "No leaf of the clock tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins hung on [dict size $leaf_drivers] register leaves"

# Read the port budgets again from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
