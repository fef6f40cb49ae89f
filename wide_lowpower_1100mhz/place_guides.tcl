# Placement guides, low-power build in the 3:1 outline

source [file join [file dirname [info script]] .. lowpower_1100mhz power_test.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep a guide inside the core's rows
# Names are matched without the escapes that the database keeps before brackets.
proc guide_region {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [list [expr {max(round($x0 * $dbu), [$core xMin])}] [expr {max(round($y0 * $dbu), [$core yMin])}] \
    [expr {min(round($x1 * $dbu), [$core xMax])}] [expr {min(round($y1 * $dbu), [$core yMax])}]]
  if {[$block findRegion $name] ne "NULL"} {
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 901 "guide $name matches no cell"
  }
  puts [format "Guides: %s holds %d cells in %.2f %.2f %.2f %.2f um" $name $count \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# Find the macros' pin edges
# A macro facing east (MY, R180) has its pins on its east edge.
set edges {}
set macro_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  set edge_x [expr {$orient in {MY R180} ? [$bbox xMax] : [$bbox xMin]}]
  lappend edges [expr {double($edge_x) / $dbu}] [expr {double([$bbox yMin] + [$bbox yMax]) / 2 / $dbu}]
  set macro_top [expr {max($macro_top, double([$bbox yMax] + [[$inst getHalo] yMax]) / $dbu)}]
}
set macro_count [expr {[llength $edges] / 2}]

# Place the BIST unit above the middle of the macros' pin edges
# The unit drives and reads every macro, so its registers sit where the longest reach to a pin edge is least, in the
# rows just above the macro halo.
set sum_x 0.0
foreach {x y} $edges {
  set sum_x [expr {$sum_x + $x}]
}
set bist_x [expr {$sum_x / $macro_count}]
set bist_width 20.0
set bist_height 6.48
guide_region guide_bist [expr {$bist_x - $bist_width / 2}] $macro_top [expr {$bist_x + $bist_width / 2}] \
  [expr {$macro_top + $bist_height}] {u_mbist.*}

# Find the fill pins and each port's response pins
set fill_west 1e9
set fill_east -1e9
set response_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set x [expr {double([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 / $dbu}]
  if {[string match {fill_addr*} $name] || $name eq "fill_valid"} {
    set fill_west [expr {min($fill_west, $x)}]
    set fill_east [expr {max($fill_east, $x)}]
  } elseif {[regexp {^rsp([0-3])_forwarded$} $name -> port]} {
    dict set response_x $port $x
  }
}
if {[dict size $response_x] != 4 || $fill_east < $fill_west} {
  utl::error FLW 902 "fill or response pins not found"
}

# Place the ports' decision registers under the fill pins
# Each register ends the S4 compare with the fill pins, the tightest input path. It stands west of the fill pins,
# toward its own response pins, only as far as the compare's margin above the setup floor pays for the wire. The
# registers share one guide, because the legaliser cannot place cells where two guides overlap.
set decision_reach 0.0
set decision_width 16.0
set decision_height 12.96
set core_top [expr {double([$core yMax]) / $dbu}]
set decision_west 1e9
set decision_east -1e9
foreach port {0 1 2 3} {
  set x [expr {max([dict get $response_x $port], $fill_west - $decision_reach)}]
  set x [expr {min($x, $fill_east)}]
  set decision_west [expr {min($decision_west, $x - $decision_width / 2)}]
  set decision_east [expr {max($decision_east, $x + $decision_width / 2)}]
}
guide_region guide_decision $decision_west [expr {$core_top - $decision_height}] $decision_east $core_top \
  [list {slice\[?\].u_port_filter.rsp_forwarded*}]
