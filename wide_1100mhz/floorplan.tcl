# Orpine-SF die and core, 3:1 outline

# Bar the flow's unused cells before the floorplan's own timing repair
set_dont_use $::env(DONT_USE_CELLS)

# Set the die and core
# The outline is derived in the specification's Outline section of the 3:1 derivative: the placed area of the
# grade's netlist with spares, taps and macros, at 54%, in a die of 3:1. The core keeps the base's margins: 2.16 um
# at the south edge, a common multiple of the rows and the M4 tracks, and 1.08 um at the east and west edges.
set die_width 216.0
set die_height 72.0
set core_box {1.08 2.16 214.92 71.28}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}$core_box]
set utilization_target [expr {$::env(CORE_UTILIZATION) / 100.0}]
unset ::env(CORE_UTILIZATION)

# Measure the netlist as the base's floorplan does
# Each flop counts at the size of its scan twin, and each row gets a tap at each end and one every 25 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set taps [expr {($top - $bottom) / 0.27 * (2 + ceil(($right - $left) / 25.0))}]
set used [expr {$cell_area + $macro_area + $taps * 0.108 * 0.27}]

# Report the outline and the netlist's utilization
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f, core %.3f x %.3f um, die %s, aspect %.3f" \
  $cell_area $macro_area $taps [expr {$right - $left}] [expr {$top - $bottom}] $::env(DIE_AREA) \
  [expr {$die_width / $die_height}]]
puts [format "Floorplan: netlist %.1f%% of the core; the %.0f%% target is set for the placed area with spares" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * $utilization_target}]]
