# Region densities of the placed design

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit 65.0

# Return the pin's x centre in microns
proc pin_x {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Lay out the regions of the floorplan
# The north strip is 12 um deep. Port slices span their channel's pins, between the macros and the strip.
set strip_bottom [expr {[$core yMax] - 12 * $dbu}]
set macro_top [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set regions [list "north strip" [list [$core xMin] $strip_bottom [$core xMax] [$core yMax]]]
set edges [list [$core xMin]]

# Give the core west of the first channel a region of its own where it is wider than a few rows of cells
# In the 3:1 outline the channels start about 20 um east of the core's west edge.
if {[pin_x snp0_valid] - [$core xMin] > 5 * $dbu} {
  lappend regions "west" [list [$core xMin] [$core yMin] [pin_x snp0_valid] $strip_bottom]
  set edges [list [pin_x snp0_valid]]
}
for {set p 1} {$p < 4} {incr p} {
  lappend edges [pin_x snp${p}_valid]
}
lappend edges [pin_x fwd_valid]
for {set p 0} {$p < 4} {incr p} {
  lappend regions "port $p slice" [list [lindex $edges $p] $macro_top [lindex $edges [expr {$p + 1}]] $strip_bottom]
}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {([0-9]+)} $name -> port] && [string match -nocase *snoop* $name] && ![string match -nocase *fill* $name]} {
    set snoop_box($port) [$inst getBBox]
  } elseif {[regexp {([0-9]+)} $name -> port]} {
    set fill_box($port) [$inst getBBox]
  }
}
for {set p 0} {$p < 4} {incr p} {
  if {[info exists snoop_box($p)] && [info exists fill_box($p)]} {
    lappend regions "port $p channel" [list [$snoop_box($p) xMax] [$core yMin] [$fill_box($p) xMin] $macro_top]
  }
}
lappend regions "east" [list [pin_x fwd_valid] [$core yMin] [$core xMax] $strip_bottom]

# Return the overlap of two boxes in square database units
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# Collect rows and cells
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Report each region
set failures 0
puts [format "%-16s %10s %10s %8s" region "cells um2" "free um2" density]
foreach {name box} $regions {
  set free 0.0
  foreach row $rows {
    set free [expr {$free + [overlap $row $box]}]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap $cell $box]}]
  }
  set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  set mark [expr {$density > $limit ? "  over $limit%" : ""}]
  if {$density > $limit} {
    incr failures
  }
  puts [format "%-16s %10.1f %10.1f %7.1f%%%s" $name [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $density $mark]
}

# Find the densest 10 um bin
set bin [expr {10 * $dbu}]
foreach row $rows {
  for {set x [expr {[lindex $row 0] / $bin}]} {$x * $bin < [lindex $row 2]} {incr x} {
    for {set y [expr {[lindex $row 1] / $bin}]} {$y * $bin < [lindex $row 3]} {incr y} {
      set area [overlap $row [list [expr {$x * $bin}] [expr {$y * $bin}] [expr {($x + 1) * $bin}] [expr {($y + 1) * $bin}]]]
      if {$area > 0} {
        set bin_free($x,$y) [expr {[info exists bin_free($x,$y)] ? $bin_free($x,$y) + $area : $area}]
      }
    }
  }
}
foreach cell $cells {
  set key "[expr {([lindex $cell 0] + [lindex $cell 2]) / 2 / $bin}],[expr {([lindex $cell 1] + [lindex $cell 3]) / 2 / $bin}]"
  set area [expr {double([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
  set bin_used($key) [expr {[info exists bin_used($key)] ? $bin_used($key) + $area : $area}]
}
set worst 0.0
set worst_bin ""
foreach key [array names bin_used] {
  if {[info exists bin_free($key)] && $bin_free($key) > 0.25 * $bin * $bin} {
    set density [expr {100.0 * $bin_used($key) / $bin_free($key)}]
    if {$density > $worst} {
      set worst $density
      set worst_bin $key
    }
  }
}
lassign [split $worst_bin ,] bx by
puts [format "densest 10 um bin at (%d, %d) um: %.1f%%" [expr {$bx * 10}] [expr {$by * 10}] $worst]

if {$failures} {
  puts "FAILED: $failures regions over $limit%"
  exit 1
}
puts "PASSED: every region at $limit% or less"
exit 0
