# Orpine-SF snoop cache macros, 3:1 outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set site_width 0.054

# Return a port's pin centre in microns
proc orpine_pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "Port $name is missing."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find each port's snoop copy and fill copy
# A macro's port is the first number in its instance name, and its copy is named fill or snoop.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {([0-9]+)} $name -> port]} {
    utl::error FLW 910 "Macro $name has no port number in its name."
  }
  if {[string match -nocase *fill* $name]} {
    set copy fill
  } elseif {[string match -nocase *snoop* $name]} {
    set copy snoop
  } else {
    utl::error FLW 911 "Macro $name is neither a snoop copy nor a fill copy."
  }
  if {[dict exists $pairs $port $copy]} {
    utl::error FLW 912 "Port $port has two $copy copies."
  }
  dict set pairs $port $copy $inst
}
if {[lsort [dict keys $pairs]] ne {0 1 2 3} || [llength [concat {*}[dict values $pairs]]] != 16} {
  utl::error FLW 913 "Expected both copies of ports 0 to 3."
}

# Find each snoop channel's pins
# A channel runs from its valid pin to its last forwarded bit, and its pair goes under their middle.
set centres {}
for {set port 0} {$port < 4} {incr port} {
  set first [orpine_pin_x snp${port}_valid]
  set last [orpine_pin_x rsp${port}_forwarded]
  lappend centres [expr {($first + $last) / 2}]
}
set pair_pitch [expr {([lindex $centres 3] - [lindex $centres 0]) / 3}]

# Size the channel between the two copies of a pair
# Their backs, which have no pins, face the next pair across a gap.
set macro_master [[dict get $pairs 0 snoop] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set back_gap 1.08
set channel [expr {$pair_pitch - 2 * $macro_width - $back_gap}]

# Check the channel against its hold buffers
# Each macro input may need five hold buffers (BUFx2, 0.073 um2) at 65% density, besides the pin access strip on each side.
set pin_strip 1.62
set inputs 0
foreach inst [dict values [dict get $pairs 0]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
}
set channel_needed [expr {$inputs * 5 * 0.073 / 0.65 / $macro_height + 2 * $pin_strip}]
if {$channel < $channel_needed} {
  utl::error FLW 915 [format "Channel of %.2f um is under the %.2f um that hold buffers need." $channel $channel_needed]
}

# Place each pair under its channel's pins
# The snoop copy is mirrored so that its pins face the fill copy's across the channel.
set halo_side [expr {int($pin_strip * $dbu)}]
set halo_top [expr {int(2.0 * $dbu)}]
for {set port 0} {$port < 4} {incr port} {
  set centre [lindex $centres $port]
  set left [expr {$centre - $macro_width - $channel / 2}]
  set left [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]
  set right [expr {$left + $macro_width + $channel}]
  set right [expr {$core_left + round(($right - $core_left) / $site_width) * $site_width}]

  set snoop [dict get $pairs $port snoop]
  set fill [dict get $pairs $port fill]
  place_macro -macro_name [$snoop getName] -location [list $left $core_bottom] -orientation MY -exact
  place_macro -macro_name [$fill getName] -location [list $right $core_bottom] -orientation R0 -exact
  $snoop setPlacementStatus FIRM
  $fill setPlacementStatus FIRM

  # Keep cells, rows and core straps off the pin edges, the backs and the rows above
  odb::dbBox_create $snoop $halo_side 0 $halo_side $halo_top
  odb::dbBox_create $fill $halo_side 0 $halo_side $halo_top
  puts [format "Macros: port %d pins centred at x = %.3f um, snoop copy at x = %.3f um, fill copy at x = %.3f um,\
    channel %.2f um" $port $centre $left $right [expr {$right - $left - $macro_width}]]
}

# Keep vias off the macro pins
# Blocking V4 and M5 over the pin column makes the router leave every pin on M4 first.
set tech [[ord::get_db] getTech]
set pin_column_in [expr {int(0.1 * $dbu)}]
set pin_column_out [expr {int(0.048 * $dbu)}]
for {set port 0} {$port < 4} {incr port} {
  set snoop_box [[dict get $pairs $port snoop] getBBox]
  set fill_box [[dict get $pairs $port fill] getBBox]
  foreach layer {V4 M5} {
    set tech_layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [expr {[$snoop_box xMax] - $pin_column_in}] [$snoop_box yMin] \
      [expr {[$snoop_box xMax] + $pin_column_out}] [$snoop_box yMax]
    odb::dbObstruction_create $block $tech_layer [expr {[$fill_box xMin] - $pin_column_out}] [$fill_box yMin] \
      [expr {[$fill_box xMin] + $pin_column_in}] [$fill_box yMax]
  }
}

# Block the gaps between the backs of neighbouring pairs
set macros [lsort -real -index 0 [lmap inst [concat {*}[lmap p {0 1 2 3} { dict values [dict get $pairs $p] }]] {
  list [[$inst getBBox] xMin] $inst
}]]
for {set i 1} {$i < [llength $macros] - 1} {incr i 2} {
  set west [[lindex $macros $i 1] getBBox]
  set east [[lindex $macros [expr {$i + 1}] 1] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}
