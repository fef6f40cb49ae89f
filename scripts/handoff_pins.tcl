# Pin order of the routed block

set doc_file $::env(HANDOFF_PIN_DOC)
set failures {}

# Record one mismatch
proc mismatch {text} {
  global failures
  lappend failures $text
  puts "MISMATCH $text"
}

# Drop the escapes that each format puts into names
proc plain {name} {
  string map {\\ ""} $name
}

# Read the interface's Pin order section
if {![file readable $doc_file]} {
  puts "ERROR: cannot read $doc_file"
  puts "PIN ORDER FAIL"
  exit 1
}
set handle [open $doc_file r]
set lines [split [read $handle] "\n"]
close $handle
set first -1
set last [llength $lines]
for {set index 0} {$index + 1 < [llength $lines]} {incr index} {
  set title [string trimright [lindex $lines $index]]
  set under [string trimright [lindex $lines [expr {$index + 1}]]]
  if {$title eq "" || ![regexp {^([-=~^])\1+$} $under] || [string length $under] < [string length $title]} {
    continue
  }
  if {$first >= 0} {
    set last $index
    break
  }
  if {$title eq "Pin order"} {
    set first [expr {$index + 2}]
  }
}
if {$first < 0} {
  puts "ERROR: $doc_file has no section titled Pin order"
  puts "PIN ORDER FAIL"
  exit 1
}
set section [lrange $lines $first [expr {$last - 1}]]

# Parse the rule table, one row a pin or bus
# A row reads "62P + 1 + i" over "``snpP_addr[i]``, i = 0 to 37", with P the channel 0 to 3.
set rules {}
set cell {}
set in_rules 0
foreach line $section {
  if {[regexp {^\.\. list-table::} $line]} {
    set in_rules 1
  } elseif {$in_rules && [regexp {^   \* - (.*)$} $line -> text]} {
    if {[llength $cell]} {
      lappend rules $cell
    }
    set cell [list [string trim $text]]
  } elseif {$in_rules && [regexp {^     - (.*)$} $line -> text]} {
    lappend cell [string trim $text]
  } elseif {$in_rules && [regexp {^\S} $line]} {
    set in_rules 0
  }
}
if {[llength $cell]} {
  lappend rules $cell
}
set rules [lrange $rules 1 end]
set ruled {}
set problems {}
foreach rule $rules {
  lassign $rule position pin
  if {[llength $rule] != 2 || ![regexp {^``([^`]+)``(?:, i = (\d+) to (\d+))?$} $pin -> name low high]} {
    lappend problems "rule row not understood: $rule"
    continue
  }
  set formula [regsub -all {(\d)P} $position {\1*$channel}]
  set formula [string map {P $channel} [string map {i $bit} $formula]]
  if {![regexp {^[-0-9*+ ]+$} [string map {$channel 0 $bit 0} $formula]]} {
    lappend problems "position not understood: $position"
    continue
  }
  set channels [expr {[string first P $name] >= 0 || [string first P $position] >= 0 ? {0 1 2 3} : {0}}]
  if {$low eq ""} {
    set low 0
    set high 0
  }
  foreach channel $channels {
    for {set bit $low} {$bit <= $high} {incr bit} {
      set number [expr $formula]
      set pin_name [string map [list P $channel {[i]} "\[$bit\]"] $name]
      if {[dict exists $ruled $number]} {
        lappend problems "rule table gives position $number twice"
      }
      dict set ruled $number $pin_name
    }
  }
}

# Parse the full table, six pins a row
set expected {}
set order {}
set in_table 0
set borders 0
foreach line $section {
  if {[regexp {^=+(\s+=+)+\s*$} $line]} {
    incr borders
    set in_table [expr {$borders < 3}]
    continue
  }
  if {!$in_table || $borders == 1} {
    continue
  }
  if {![regexp {^(north|south|east|west)\s+(\d+)\s+(\S.*)$} $line -> edge position names]
      || [llength [lsearch -all -inline -not -regexp $names {^[A-Za-z_]\w*(\[\d+\])?$}]]} {
    lappend problems "table row not understood: $line"
    continue
  }
  if {![dict exists $order $edge]} {
    dict set order $edge {}
  }
  if {$position != [llength [dict get $order $edge]]} {
    lappend problems "row at $edge $position follows [llength [dict get $order $edge]] pins"
  }
  foreach name $names {
    if {[dict exists $expected $name]} {
      lappend problems "$name listed twice"
    }
    dict set expected $name [list $edge [llength [dict get $order $edge]]]
    dict lappend order $edge $name
  }
}
if {$borders != 3} {
  lappend problems "the pin table has $borders border lines, not 3"
}

# Hold the two tables to each other
if {![dict exists $order north]} {
  lappend problems "no north pins in the table"
} else {
  set north [dict get $order north]
  if {[dict size $ruled] != [llength $north]} {
    lappend problems "rule table gives [dict size $ruled] north pins, the full table [llength $north]"
  }
  dict for {number name} $ruled {
    if {[lindex $north $number] ne $name} {
      lappend problems "position $number is $name by rule, [lindex $north $number] in the full table"
    }
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "ERROR: $problem"
  }
  puts "PIN ORDER FAIL: [llength $problems] faults in the Pin order section of $doc_file"
  exit 1
}
set counts [lmap edge [dict keys $order] { format "%d %s" [llength [dict get $order $edge]] $edge }]
puts "Interface: [join $counts {, }] pins from $doc_file, the north ones as the rule table gives them"

# Read the routed layout
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# Find each signal pin's edge, layer and centre
set placed {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$port getName]]
  set boxes {}
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    mismatch "$name has [llength $boxes] placed shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$box yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[llength $edges] != 1} {
    mismatch "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge of the die"
    continue
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set along [expr {$edge in {north south} ? $x : $y}]
  dict lappend placed $edge [list $name $along $layer $x $y [string tolower [$port getIoType]]]
}

# Number the pins of each edge, west to east or south to north
set found {}
set rows {}
foreach edge [lsort [dict keys $placed]] {
  set position 0
  set previous ""
  foreach entry [lsort -real -index 1 [dict get $placed $edge]] {
    lassign $entry name along layer x y direction
    if {$previous ne "" && $along == $previous} {
      mismatch "$name shares its place on the $edge edge with the pin before it"
    }
    set previous $along
    dict set found $name [list $edge $position]
    lappend rows [list $edge $position $name $direction $layer $x $y]
    incr position
  }
}

# Compare the layout with the interface
foreach row $rows {
  lassign $row edge position name direction layer
  if {![dict exists $expected $name]} {
    mismatch "$name is on the $edge edge at $position, but the interface does not list it"
    continue
  }
  lassign [dict get $expected $name] doc_edge doc_position
  if {$edge ne $doc_edge || $position != $doc_position} {
    mismatch "$name is $edge $position in the layout, $doc_edge $doc_position in the interface"
  }
  if {$layer ni $signal_layers} {
    mismatch "$name is on $layer, outside the signal layers M1 to M7"
  }
}
dict for {name place} $expected {
  if {![dict exists $found $name]} {
    mismatch "$name, [join $place { }] in the interface, has no pin on an edge of the layout"
  }
}

# Write the pin order
set view $::env(HANDOFF_PINS)
set handle [open $view w]
puts $handle "# Pin order of orpine_sf, written by scripts/handoff_pins.tcl from the routed layout"
puts $handle "edge,position,pin,direction,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge position name direction layer x y
  puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $position $name $direction $layer $x $y]
}
close $handle
set layers [lsort -unique [lmap row $rows { lindex $row 4 }]]
puts "Layout: [llength $rows] signal pins on [join $layers { }], written to $view"

if {[llength $failures]} {
  puts "PIN ORDER FAIL: [llength $failures] mismatches against the interface"
  exit 1
}
puts "PIN ORDER PASS: [llength $rows] pins in the interface's order"
