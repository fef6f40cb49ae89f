# Floorplan picture shapes

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set out [open $::env(LAYOUT_SHAPES) w]
puts "Picture: writing shapes to $::env(LAYOUT_SHAPES)"

# Write the die and the database unit
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "dbu - [$block getDbUnitsPerMicron]"

# Sort the placed cells by unit name
set units {
  {^spare_g\d+_}                                    spare
  {^slice\\?\[\d+\\?\]\.u_port_(in|filter)\.}        port
  {^u_stream\.}                                     stream
  {^u_wrap\.}                                       wrap
  {^slice\\?\[\d+\\?\]\.u_snoop_cache\.}             cache
  {^(slice\\?\[\d+\\?\]\.u_fwd_queue|u_fwd_merge)\.} forward
  {^u_fill_in\.}                                    fill
  {^u_(cfg|range|mbist)\.}                          config
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lappend cells $inst
  foreach {pattern name} $units {
    if {[regexp $pattern [$inst getName]]} {
      set unit($inst) $name
      break
    }
  }
}
puts "Picture: [array size unit] of [llength $cells] cells named by unit"

# Give unnamed logic the unit of its neighbours
# Synthesis flattens the combinational logic and repair adds buffers, so most cells carry no unit name. Each such
# cell takes the unit most common among the named cells on its nets, over a few passes. Clock nets and nets with
# more than 16 pins are skipped, because scan enable, reset and clock would join everything.
set max_pins 16
for {set pass 1} {$pass <= 6} {incr pass} {
  set found {}
  foreach inst $cells {
    if {[info exists unit($inst)]} {
      continue
    }
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set net_pins [$net getITerms]
      if {[llength $net_pins] > $max_pins} {
        continue
      }
      foreach pin $net_pins {
        set neighbour [$pin getInst]
        if {[info exists unit($neighbour)]} {
          incr votes($unit($neighbour))
        }
      }
    }
    set best ""
    set most 0
    foreach name [lsort [array names votes]] {
      if {$votes($name) > $most} {
        set best $name
        set most $votes($name)
      }
    }
    if {$best ne ""} {
      lappend found $inst $best
    }
  }
  foreach {inst name} $found {
    set unit($inst) $name
  }
  puts "Picture: pass $pass gave [expr {[llength $found] / 2}] more cells a unit"
  if {[llength $found] == 0} {
    break
  }
}

# Write the cells, with clock tree and unmatched cells as other
array set count {}
foreach inst $cells {
  set name other
  if {[info exists unit($inst)]} {
    set name $unit($inst)
  }
  incr count($name)
  set box [$inst getBBox]
  puts $out "cell $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name [lsort [array names count]] {
  puts "Picture: $count($name) cells in $name"
}

# Write the outline of each spare group
array set group_box {}
foreach inst $cells {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set group_box($group) $edges
}
foreach group [lsort [array names group_box]] {
  puts $out "group $group $group_box($group)"
}
puts "Picture: [array size group_box] spare groups"

# Write the wiring of the nets that a change routed, and the spares that it takes, when their lists are given
# LAYOUT_CHANGED_NETS names one net a line; LAYOUT_USED_SPARES is a change's list, whose first column is the spare.
if {[info exists ::env(LAYOUT_CHANGED_NETS)] && $::env(LAYOUT_CHANGED_NETS) ne ""} {
  set stream [open $::env(LAYOUT_CHANGED_NETS)]
  set wires 0
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Picture: no net $name in the layout"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        puts $out "wire $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr wires
      }
    }
  }
  close $stream
  puts "Picture: $wires wire segments of the changed nets"
}
if {[info exists ::env(LAYOUT_USED_SPARES)] && $::env(LAYOUT_USED_SPARES) ne ""} {
  set stream [open $::env(LAYOUT_USED_SPARES)]
  set used 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
      continue
    }
    set inst [$block findInst [lindex [split $line ,] 0]]
    if {$inst eq "NULL"} {
      error "Picture: no spare [lindex [split $line ,] 0] in the layout"
    }
    set box [$inst getBBox]
    puts $out "used [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr used
  }
  close $stream
  puts "Picture: $used spares taken"
}

# Write the signal pins
set pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}
puts "Picture: $pins signal pin shapes"

# Write the upper power straps
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $out "strap $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        incr straps
      }
    }
  }
}
puts "Picture: $straps power straps on M8 and M9"
close $out
