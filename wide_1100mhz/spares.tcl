# Orpine-SF spare-cell groups, 3:1 outline

# Take the mix and the group procs from release 1.3
source [file join [file dirname [file normalize [info script]]] .. spares_1100mhz spares.tcl]

# Size the lattice for the 3:1 core
# The lower core needs a closer lattice than release 1.3's 18 by 36 um to keep the reach bars, because the pairs
# take a larger share of its height. The corner reach is the distance past which a corner gets a group of its own.
set ::spare_row_pitch    14.0
set ::spare_group_pitch  34.0
set ::spare_north_inset   5.0
set ::spare_west_inset    6.0
set ::spare_pair_keep_out 2.0
set ::spare_corner_reach 16.0

# Return the group centres in microns
# A staggered lattice over the core: rows run down from below the north edge, groups start inside the west edge,
# and every second row is shifted east by half a pitch. Lattice points on a macro pair or its keep-out are dropped,
# and each pair gets one group in the channel between its two macros instead. A core corner left farther than the
# corner reach from every group gets one group inside it, the north-east corner first.
proc spare_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  set keep_out $::spare_pair_keep_out

  # Find the macro pairs and their channels
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $macros] % 2} {
    utl::error FLW 945 "Spares: [llength $macros] macros do not make pairs."
  }
  set macros [lsort -real -index 0 $macros]
  set blocked {}
  set channels {}
  foreach {west east} $macros {
    lassign $west west_x0 west_x1 west_y0 west_y1
    lassign $east east_x0 east_x1 east_y0 east_y1
    lappend blocked [list [expr {$west_x0 - $keep_out}] [expr {$east_x1 + $keep_out}] $core_y0 \
      [expr {max($west_y1, $east_y1) + $keep_out}]]
    lappend channels [list [expr {($west_x1 + $east_x0) / 2}] [expr {($west_y0 + $west_y1) / 2}]]
  }

  # Lay the lattice and drop points over the pairs
  set centres {}
  set row 0
  for {set y [expr {$core_y1 - $::spare_north_inset}]} {$y > $core_y0} {set y [expr {$y - $::spare_row_pitch}]} {
    set x [expr {$core_x0 + $::spare_west_inset + $::spare_group_pitch / 2 * ($row % 2)}]
    for {} {$x < $core_x1} {set x [expr {$x + $::spare_group_pitch}]} {
      if {![spare_blocked $blocked $x $y]} {
        lappend centres [list $x $y]
      }
    }
    incr row
  }
  set centres [concat $centres $channels]

  # Add a group inside each corner that is still too far
  foreach {x y east_west north_south} [list $core_x1 $core_y1 -1 -1 $core_x0 $core_y1 1 -1 \
    $core_x1 $core_y0 -1 1 $core_x0 $core_y0 1 1] {
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest <= $::spare_corner_reach} {
      continue
    }
    set x [expr {$x + $east_west * $::spare_west_inset}]
    set y [expr {$y + $north_south * $::spare_north_inset}]
    if {![spare_blocked $blocked $x $y]} {
      lappend centres [list $x $y]
      puts [format "Spares: corner group added at (%.2f, %.2f) um, %.2f um from the lattice" $x $y $nearest]
    }
  }
  return $centres
}

# Tell whether a point lies on a pair or its keep-out
proc spare_blocked {blocked x y} {
  foreach box $blocked {
    lassign $box x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
