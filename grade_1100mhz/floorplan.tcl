# Orpine-SF die and core, 1.1 GHz grade

# Bar the flow's unused cells before the floorplan's own timing repair
set_dont_use $::env(DONT_USE_CELLS)

# Set release 1.1's die and core
# The grade drops into release 1.1's place, so the outline does not follow its own netlist's area.
set die_width 178.0
set die_height 89.0
set core_box {8.532 2.16 176.904 86.4}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}$core_box]
set utilization_target [expr {$::env(CORE_UTILIZATION) / 100.0}]
unset ::env(CORE_UTILIZATION)

# Report the utilization against the target
# Each flop counts at the size of its scan twin, and each row gets about eight taps.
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
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %s" \
  $cell_area $macro_area [expr {$right - $left}] [expr {$top - $bottom}] $::env(DIE_AREA)]
puts [format "Floorplan: utilization %.1f%% against the %.0f%% target" [expr {100.0 * $used / $core_area}] \
  [expr {100.0 * $utilization_target}]]
