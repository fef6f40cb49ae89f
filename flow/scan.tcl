# Orpine-SF scan chains

# Swap every flop for its scan twin
# The twin keeps the flop's name, nets and drive. SE goes to scan_en and SI stays open until the chains are stitched.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: swapped $swapped flops for scan flops"
}

# Return the instance that drives a net through buffers and inverters only
proc scan_source_through_buffers {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Find the reset synchroniser's two stages
# The first stage samples rst_n through buffers or inverters at most, and the second samples the first.
proc scan_synchroniser_stages {flops} {
  set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
  set first {}
  foreach flop $flops {
    if {[scan_source_through_buffers [[$flop findITerm D] getNet]] eq $reset_net} {
      lappend first $flop
    }
  }
  set pairs {}
  foreach stage $first {
    foreach flop $flops {
      if {[scan_source_through_buffers [[$flop findITerm D] getNet]] eq $stage} {
        lappend pairs [list $stage $flop]
      }
    }
  }
  if {[llength $pairs] != [llength $first]} {
    utl::error FLW 920 "Found [llength $first] synchroniser first stages but [llength $pairs] second stages."
  }
  return $pairs
}

# Stitch the scan flops into chains by location
# Each chain takes a strip of the die from west to east and runs through it in rows of alternating direction.
# SDFH has only QN, so each stage inverts. A chain of odd length ends in an inverter, so that scan_out repeats scan_in.
proc scan_stitch_chains {chain_count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set vt [lindex [split [lindex $::env(ASAP7_USE_VT) 0] V] 0]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_$vt]

  # Collect flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set stages [scan_synchroniser_stages $flops]
  set second_stages [lmap pair $stages { lindex $pair 1 }]
  set placed {}
  foreach flop $flops {
    if {$flop in $second_stages} {
      continue
    }
    lappend placed [list {*}[$flop getLocation] $flop]
  }

  # Split into strips of equal count and order each strip
  set placed [lsort -integer -index 0 $placed]
  set per_chain [expr {int(ceil(double([llength $placed]) / $chain_count))}]
  set row_height [expr {5 * $dbu}]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set strip [lrange $placed [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set rows [dict create]
    foreach entry $strip {
      dict lappend rows [expr {[lindex $entry 1] / $row_height}] $entry
    }
    set order {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
      set row_flops [lsort -integer -index 0 [dict get $rows $row]]
      if {$reverse} {
        set row_flops [lreverse $row_flops]
      }
      foreach entry $row_flops {
        set flop [lindex $entry 2]
        lappend order $flop
        foreach pair $stages {
          if {[lindex $pair 0] eq $flop} {
            lappend order [lindex $pair 1]
          }
        }
      }
      set reverse [expr {!$reverse}]
    }
    lappend chains $order
  }

  # Connect each chain from scan_in to scan_out
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  for {set k 0} {$k < $chain_count} {incr k} {
    set order [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$k\]"]
      $scan_in connect $source
    }
    set position 0
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $source
      puts $report "$k $position [$flop getName] [expr {$position % 2 ? "inverted" : "true"}]"
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_chain_${k}_$position"]
        [$flop findITerm QN] connect $source
      }
      incr position
    }

    # Drive scan_out from the last stage in place of its tie cell
    # The tie may sit behind the port's buffers, which stay. It goes once it drives nothing else.
    set sink [$block findBTerm "scan_out\[$k\]"]
    set tie ""
    while {$tie eq ""} {
      set net [$sink getNet]
      set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      if {$driver eq ""} {
        utl::error FLW 921 "Net [$net getName] of scan_out\[$k\] has no driver."
      }
      set cell [[$driver getInst] getMaster]
      if {[string match TIE* [$cell getName]]} {
        set tie [$driver getInst]
      } elseif {[string match BUF* [$cell getName]]} {
        set sink [[$driver getInst] findITerm A]
      } else {
        utl::error FLW 922 "scan_out\[$k\] is driven by [$cell getName], not by a tie cell."
      }
    }
    $sink disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$k"]
    $sink connect $out_net

    set master [expr {[llength $order] % 2 ? $inverter_master : $buffer_master}]
    set last [lindex $order end]
    set end_cell [odb::dbInst_create $block $master "scan_out_driver_$k"]
    [$end_cell findITerm A] connect $source
    [$end_cell findITerm Y] connect $out_net
    $end_cell setLocation {*}[$last getLocation]
    $end_cell setPlacementStatus PLACED
    puts [format "Scan: chain %d has %d flops from %s to %s" $k [llength $order] \
      [[lindex $order 0] getName] [$last getName]]
  }
  close $report
}

# Give scan_en a buffer tree by location
# Timing-driven placement may have buffered it already; a level of the tree is only built where a net drives more
# than the fanout. Sinks go in clusters, each behind a buffer at its centre, level by level up to the driver.
proc scan_buffer_enable {fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set vt [lindex [split [lindex $::env(ASAP7_USE_VT) 0] V] 0]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]

  # Walk the existing tree for nets over the fanout
  set nets [list [[$block findBTerm scan_en] getNet]]
  set wide {}
  set tree_cells 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $sinks] > $fanout} {
      lappend wide $net
    }
    foreach iterm $sinks {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
        incr tree_cells
      }
    }
  }

  set count 0
  foreach root $wide {
    set sinks [lmap iterm [$root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set level 0
    while {[llength $sinks] > $fanout} {
      set entries [lsort -integer -index 0 [lmap iterm $sinks { list {*}[[$iterm getInst] getLocation] $iterm }]]
      set groups [expr {int(ceil(double([llength $entries]) / $fanout))}]
      set columns [expr {int(ceil(sqrt($groups)))}]
      set per_column [expr {int(ceil(double([llength $entries]) / $columns))}]
      set next {}
      for {set c 0} {$c < $columns} {incr c} {
        set column [lsort -integer -index 1 [lrange $entries [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
        for {set i 0} {$i < [llength $column]} {incr i $fanout} {
          set group [lrange $column $i [expr {$i + $fanout - 1}]]
          set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$count"]
          set net [odb::dbNet_create $block "scan_en_net_$count"]
          set x 0
          set y 0
          foreach entry $group {
            lassign $entry ex ey iterm
            $iterm disconnect
            $iterm connect $net
            incr x $ex
            incr y $ey
          }
          [$buffer findITerm Y] connect $net
          [$buffer findITerm A] connect $root
          $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
          $buffer setPlacementStatus PLACED
          lappend next [$buffer findITerm A]
          incr count
        }
      }
      set sinks $next
      incr level
    }
  }
  puts "Scan: scan_en tree had $tree_cells buffers and [llength $wide] nets over a fanout of $fanout; added $count buffers"
}

# Stitch the chains again by clock leaf once the tree is built
# The chains from global placement follow location only, so many shift paths cross between leaf buffers and take hold
# buffers for the skew. Here the leaves run in a serpentine of columns across the die, each leaf's flops in a
# nearest-neighbour path, and the chains are cut from that one order in equal lengths. A cut never falls between the
# reset synchroniser's two stages, so no chain ends on its first stage.
proc scan_restitch_by_leaf {column_count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt

  # Read the chains as stitched
  set chains [dict create]
  set file [open $chain_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line chain position name
    dict lappend chains $chain $name
  }
  close $file
  set chain_count [dict size $chains]

  # Find each chain's scan input net and end cell
  set sources {}
  set end_cells {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [$block findInst [lindex [dict get $chains $k] 0]]
    lappend sources [[$first findITerm SI] getNet]
    set end_cell [$block findInst "scan_out_driver_$k"]
    if {$end_cell eq "NULL"} {
      utl::error FLW 923 "Chain $k has no end cell scan_out_driver_$k."
    }
    lappend end_cells $end_cell
  }

  # Group the flops by the clock net at their pins
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set stages [scan_synchroniser_stages $flops]
  set second_of [dict create]
  foreach pair $stages {
    dict set second_of [lindex $pair 0] [lindex $pair 1]
  }
  set second_stages [dict values $second_of]
  set leaves [dict create]
  foreach flop $flops {
    if {$flop in $second_stages} {
      continue
    }
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Order the leaves in a serpentine of columns
  set die [$block getDieArea]
  set column_width [expr {double([$die dx]) / $column_count}]
  set entries {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set column [expr {min($column_count - 1, int(($x - [$die xMin]) / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $column $key $leaf]
  }
  set entries [lsort -real -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]

  # Walk each leaf's flops by nearest neighbour from where the last leaf ended
  set order {}
  set px [$die xMin]
  set py [$die yMin]
  foreach entry $entries {
    set left [dict get $leaves [lindex $entry 2]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $px) + abs($fy - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      if {[dict exists $second_of $flop]} {
        lappend order [dict get $second_of $flop]
      }
      lassign [$flop getLocation] px py
    }
  }

  # Cut the order into chains of equal length
  set total [llength $order]
  set bounds {0}
  for {set k 1} {$k < $chain_count} {incr k} {
    set cut [expr {($k * $total) / $chain_count}]
    if {[dict exists $second_of [lindex $order [expr {$cut - 1}]]]} {
      incr cut
    }
    lappend bounds $cut
  }
  lappend bounds $total

  # Take every scan input off its net
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }

  # Connect each chain and move its end cell to the last stage
  set inverter_master [$db findMaster INVx2_ASAP7_75t_[lindex [split [[[lindex $end_cells 0] getMaster] getName] _] end]]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex [split [[[lindex $end_cells 0] getMaster] getName] _] end]]
  set report [open $chain_file w]
  set same_leaf 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lrange $order [lindex $bounds $k] [expr {[lindex $bounds [expr {$k + 1}]] - 1}]]
    set source [lindex $sources $k]
    set previous ""
    set position 0
    foreach flop $chain {
      [$flop findITerm SI] connect $source
      puts $report "$k $position [$flop getName] [expr {$position % 2 ? "inverted" : "true"}]"
      if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr same_leaf
      }
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_chain_${k}_$position"]
        [$flop findITerm QN] connect $source
      }
      set previous $flop
      incr position
    }
    set end_cell [lindex $end_cells $k]
    set master [expr {[llength $chain] % 2 ? $inverter_master : $buffer_master}]
    if {[$end_cell getMaster] ne $master} {
      $end_cell swapMaster $master
    }
    [$end_cell findITerm A] disconnect
    [$end_cell findITerm A] connect $source
    $end_cell setLocation {*}[$previous getLocation]
    $end_cell setPlacementStatus PLACED
    puts [format "Scan: chain %d has %d flops from %s to %s" $k [llength $chain] [[lindex $chain 0] getName] \
      [$previous getName]]
  }
  close $report
  puts [format "Scan: %d of %d shift paths stay on one clock leaf, over %d leaves" $same_leaf \
    [expr {$total - $chain_count}] [dict size $leaves]]

  # Remove buffers left driving nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  puts "Scan: removed $removed buffers that drove nothing"
}
