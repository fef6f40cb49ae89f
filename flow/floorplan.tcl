# Orpine-SF die and core

# Bar the flow's unused cells before the floorplan's own timing repair
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Count each flop at the size of its scan twin
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
}

# Derive the core from the utilization target
# Taps come every 25 um along each row, with one at each end.
set site_width 0.054
set row_height 0.27
set x_grid 0.108
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set taps [expr {($core_height / $row_height) * (2 + ceil($core_width / 25.0))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [expr {ceil($core_width / $x_grid) * $x_grid}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

# Size the die around the core
# The die spans all four bump columns, the last at x = 175 um.
# The core starts 2.16 um up, a common multiple of the rows and the M4 tracks, so that macros flush with it have their pins on track.
set core_bottom 2.16
set die_height [expr {max(89.0, $core_bottom + $core_height + 0.54)}]
set die_width [expr {max(178.0, 2 * $die_height, $core_width + 2 * 1.08)}]
set die_height [expr {$die_width / 2}]

# Set the core against the east edge, since the M9 straps of the grid stay inside the core and the last bump column
# lies only 3 um from the die's east edge. Any spare width goes into the west margin.
set core_left [expr {floor(($die_width - 1.08 - $core_width) / $x_grid) * $x_grid}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom \
  [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2 (%d flops counted as scan flops), macros %.1f um2, taps about %.0f" \
  $cell_area $flop_count $macro_area $taps]
puts [format "Floorplan: core %.3f x %.3f um at %.1f%%, die %s" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
