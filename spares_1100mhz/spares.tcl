# Orpine-SF spare-cell groups

# Group mix
# Each entry is a kind, its cell and its count. Every gate is RVT but the AO21, which is LVT because a metal change
# can't swap a threshold voltage. The flops are LVT like every other flop of the design.
set ::spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  and4  AND4x1_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# Return the group centres in microns
# A staggered lattice over the core: rows 18 um apart from 6 um below the north edge, groups 36 um apart in a row
# from 6 um inside the west edge, and every second row shifted east by 18 um. Lattice points that fall on the macro
# pairs are dropped, and each pair gets one group in the channel between its two macros instead.
proc spare_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]

  # Find the macro pairs and their channels
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set macros [lsort -real -index 0 $macros]
  set blocked {}
  set channels {}
  foreach {west east} $macros {
    lassign $west west_x0 west_x1 west_y0 west_y1
    lassign $east east_x0 east_x1 east_y0 east_y1
    lappend blocked [list [expr {$west_x0 - 2.0}] [expr {$east_x1 + 2.0}] $core_y0 [expr {max($west_y1, $east_y1) + 2.0}]]
    lappend channels [list [expr {($west_x1 + $east_x0) / 2}] [expr {($west_y0 + $west_y1) / 2}]]
  }

  # Lay the lattice and drop points over the pairs
  set centres {}
  set row 0
  for {set y [expr {$core_y1 - 6.0}]} {$y > $core_y0} {set y [expr {$y - 18.0}]} {
    for {set x [expr {$core_x0 + 6.0 + 18.0 * ($row % 2)}]} {$x < $core_x1} {set x [expr {$x + 36.0}]} {
      set free 1
      foreach box $blocked {
        lassign $box x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
        }
      }
      if {$free} {
        lappend centres [list $x $y]
      }
    }
    incr row
  }
  return [concat $centres $channels]
}

# Create one group around a centre
# Cells go in three abutting rows about the centre, and detailed placement legalizes them with the logic around. Gate
# inputs and flop data inputs go to the group's low tie net, outputs stay open, and the gates and ties are set
# dont_touch, so that repair neither sizes, buffers nor removes them. The flops take scan_en and the clock, and the
# scan stitch that follows puts them on the chains.
proc spare_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format "spare_g%02d" $index]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_low [odb::dbNet_create $block ${prefix}_tie_lo]

  # Create the cells
  set cells {}
  foreach {kind cell count} $::spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 940 "Spare cell $cell is not in the libraries."
    }
    for {set k 0} {$k < $count} {incr k} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$k" : "${prefix}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      lappend cells $inst
      switch $kind {
        tielo {
          [$inst findITerm L] connect $tie_low
          $inst setDoNotTouch 1
        }
        tiehi {
          $inst setDoNotTouch 1
        }
        sdfh {
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_low
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
  }

  # Hold the tie net once every input is on it
  $tie_low setDoNotTouch 1

  # Place the cells in three rows about the centre
  set row_height [[lindex $cells 0] getMaster]
  set row_height [$row_height getHeight]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set origin_x [expr {round($x * $dbu) - $row_width / 2}]
  set origin_y [expr {round($y * $dbu) - $row_height}]
  set place_x $origin_x
  set place_y $origin_y
  foreach inst $cells {
    if {$place_x - $origin_x >= $row_width} {
      set place_x $origin_x
      incr place_y $row_height
    }
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [[$inst getMaster] getWidth]
  }
  return [llength $cells]
}

# Place every group
proc spare_place_groups {} {
  set index 0
  set count 0
  foreach centre [spare_centres] {
    lassign $centre x y
    incr count [spare_group $index $x $y]
    puts [format "Spares: group %02d at (%.2f, %.2f) um" $index $x $y]
    incr index
  }
  puts "Spares: placed $count cells in $index groups"
}
