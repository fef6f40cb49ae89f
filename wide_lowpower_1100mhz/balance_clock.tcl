# Clock balance of the range compares

namespace eval balance {}

# Return the early and late clock arrival at a register's clock pin, at one corner
proc balance::latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 950 "No rising clock arrival at [get_full_name $pin] at the $corner corner."
  }
  return [list $early $late]
}

# Return the worst slack of paths to or from a set of pins, or "none"
proc balance::slack {direction pins delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -$direction $pins] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.1f [get_property $path slack]]
}

# Print the latencies of a group of registers at the slow corner
proc balance::report_group {label cells} {
  set lates {}
  foreach cell $cells {
    lappend lates [lindex [balance::latency [get_pins -of_objects $cell -filter "name == CLK"] slow] 1]
  }
  set lates [lsort -real $lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  puts [format "Balance: %-28s %4d registers, late latency at SS %6.1f to %6.1f ps, mean %6.1f ps" \
    $label [llength $lates] [lindex $lates 0] [lindex $lates end] $mean]
}

# Print the spread of the late clock latency over every register at the slow corner
proc balance::report_spread {label} {
  set lates {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    lappend lates [get_property $pin arrival_max_rise]
  }
  set lates [lsort -real $lates]
  puts [format "Balance: %s, %d registers, late latency at SS %.1f to %.1f ps, skew %.1f ps" $label [llength $lates] \
    [lindex $lates 0] [lindex $lates end] [expr {[lindex $lates end] - [lindex $lates 0]}]]
}

# Print the latencies and slacks of each capture register
proc balance::report_capture {cells} {
  foreach cell $cells {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set output_pins [get_pins -of_objects $cell -filter "direction == output"]
    lassign [balance::latency $clock_pin slow] early late
    set fast [lindex [balance::latency $clock_pin fast] 0]
    puts [format "Balance: %-34s on %-26s SS %6.1f:%6.1f ps, FF %6.1f ps; setup in %6s, out %6s; hold in %6s ps" \
      [get_full_name $cell] [get_full_name [get_nets -of_objects $clock_pin]] $early $late $fast \
      [balance::slack to $data_pin max slow] [balance::slack from $output_pins max slow] \
      [balance::slack to $data_pin min fast]]
  }
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the launch and capture registers
# The S1 address registers of the four port slices feed the range unit's compares, whose results the S2 hit
# registers take.
set balance_launch [get_cells -hierarchical -filter "is_sequential" slice*.u_port_in.s1_addr*]
set balance_capture [get_cells -hierarchical -filter "is_sequential" u_range.range_hit_s2*]
if {[llength $balance_launch] != 4 * 38 || [llength $balance_capture] != 4} {
  utl::error FLW 951 "Found [llength $balance_launch] S1 address and [llength $balance_capture] range hit registers, expected 152 and 4."
}

# Report the latencies before balancing
foreach port {0 1 2 3} {
  balance::report_group "slice $port S1 address" [get_cells -hierarchical -filter "is_sequential" slice\\\[$port\\\].u_port_in.s1_addr*]
}
balance::report_capture $balance_capture
balance::report_spread "before balancing"

# Find the largest register clock slew, which the new buffer must not exceed
set balance_slew_limit 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
  set balance_slew_limit [expr {max($balance_slew_limit, [get_property $pin slew_max_rise])}]
}
puts [format "Balance: largest register clock slew %.1f ps" $balance_slew_limit]

# Group the capture registers by their leaf net
set balance_leaves [dict create]
foreach cell $balance_capture {
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  dict lappend balance_leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

# Balance each leaf's capture registers
set balance_count 0
dict for {leaf clock_pins} $balance_leaves {
  set cells [get_cells -of_objects $clock_pins]
  set data_pins [get_pins -of_objects $cells -filter "name == D"]
  set output_pins [get_pins -of_objects $cells -filter "direction == output"]

  # Measure what the tree costs the worst path into the group
  # The gap is the launch clock's late arrival less the capture clock's early arrival, less the pessimism that
  # their common path returns, all at the slow corner.
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $data_pins] 0]
  set start_cell [get_cells -of_objects [get_property $path startpoint]]
  set end_pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
  set launch_late [lindex [balance::latency [get_pins -of_objects $start_cell -filter "name == CLK"] slow] 1]
  set capture_early [lindex [balance::latency $end_pin slow] 0]
  with_output_to_variable text {report_checks -path_delay max -corner slow -to $data_pins -format json}
  if {![regexp {"crpr": ([-+0-9.e]+)} $text -> crpr]} {
    utl::error FLW 952 "No clock pessimism figure in the path report to $leaf's registers."
  }
  set crpr [expr {$crpr * 1e12}]
  set gap [expr {$launch_late - $capture_early - $crpr}]
  set setup_in [get_property $path slack]
  set setup_out [balance::slack from $output_pins max slow]
  puts [format "Balance: %s: worst path from %s, launch %.1f ps, capture %.1f ps, pessimism %.1f ps, gap %.1f ps" \
    $leaf [get_full_name $start_cell] $launch_late $capture_early $crpr $gap]

  # Take the gap, but leave the paths that the group launches at least the slack of those it captures
  set target $gap
  if {$setup_out ne "none"} {
    set target [expr {min($gap, ($setup_out - $setup_in) / 2.0)}]
  }
  if {$target < 5.0} {
    puts [format "Balance: %s: target %.1f ps is under 5 ps, left as built" $leaf $target]
    continue
  }

  # Insert a buffer at the registers, of the leaf buffer's threshold voltage
  # A cell of the tree's own flavour keeps the shift in step with the tree's delay at every corner.
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
  regexp {_ASAP7_75t_([A-Z]+)$} [get_property $driver ref_name] -> vt
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / [llength $cells] / $microns}]
  set y [expr {$y / [llength $cells] / $microns}]
  set candidates [lmap name {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat $name _ASAP7_75t_ $vt }]
  set buffer [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $clock_pins -location [list $x $y] \
    -buffer_name clkbalance_range_$balance_count -net_name clknet_balance_range_$balance_count]
  incr balance_count

  # Try each cell, and keep the one whose shift comes nearest the target within the slew limit
  set best ""
  set best_error 0.0
  foreach master $candidates {
    replace_cell $buffer [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    set shift [expr {[lindex [balance::latency $end_pin slow] 0] - $capture_early}]
    set slew 0.0
    foreach pin [get_pins -of_objects $cells -filter "name == CLK"] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set error [expr {abs($shift - $target)}]
    set fits [expr {$slew <= $balance_slew_limit}]
    puts [format "Balance: %s: %-20s shift %5.1f ps, slew %4.1f ps%s" $leaf $master $shift $slew \
      [expr {$fits ? "" : ", over the slew limit"}]]
    if {$fits && ($best eq "" || $error < $best_error)} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "No buffer at $leaf's registers keeps their clock slew within [format %.1f $balance_slew_limit] ps."
  }
  replace_cell $buffer [lindex [get_lib_cells */$best] 0]
  puts [format "Balance: %s: %s drives %d registers for a target of %.1f ps" $leaf $best [llength $clock_pins] $target]
}

# Legalize the new cells and report the latencies after balancing
detailed_placement
estimate_parasitics -placement
balance::report_capture $balance_capture
balance::report_spread "after balancing"
puts "Balance: inserted $balance_count cells"
