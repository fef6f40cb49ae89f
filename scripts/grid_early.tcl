# Static drop of a placed layout, estimated before routing

# Stop with a failure
proc grid_fail {message} {
  puts "ERROR: $message"
  puts "GRID ESTIMATE FAIL"
  exit 1
}

proc grid_add {dictionary key value} {
  upvar 1 $dictionary entries
  if {![dict exists $entries $key]} {
    dict set entries $key 0.0
  }
  dict set entries $key [expr {[dict get $entries $key] + $value}]
}

proc grid_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file dirname [info script]]/..]
set odb_file [grid_setting GRID_ODB ""]
set power_table [grid_setting GRID_POWER ""]
set config [grid_setting GRID_CONFIG $root/signoff/orpine_sf_1100mhz.toml]
set liberty_files [grid_setting GRID_LIBERTY ""]
set clock_scale [grid_setting GRID_CLOCK_SCALE 1.1]
set load_scale [grid_setting GRID_LOAD_SCALE 1.25]
set macro_watts [expr {[grid_setting GRID_MACRO_MW 2.2] * 1e-3}]
set limit_pct [grid_setting GRID_LIMIT_PCT 3.0]
# GRID_SHARE=instance gives each cell its own figure from the table, to compare a routed layout with its own sign-off.
set share [grid_setting GRID_SHARE unit]
set tree_patterns {clkbuf_* clkload*}
set supply 0.7
if {$share ni {unit instance}} {
  grid_fail "GRID_SHARE is '$share', not unit or instance"
}
if {$liberty_files eq ""} {
  grid_fail "no Liberty files in GRID_LIBERTY, so the clock pins are unknown"
}
foreach file [list $odb_file $power_table $config {*}$liberty_files] {
  if {![file isfile $file]} {
    grid_fail "missing input '$file'"
  }
}

# Read the bump points of each rail from the sign-off settings
set handle [open $config]
set text [read $handle]
close $handle
set bumps [dict create]
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\n" $text -> body]} {
    grid_fail "no bumps for $net in $config"
  }
  foreach {-> layer x y} [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $body] {
    dict lappend bumps $net [list $layer $x $y]
  }
  puts "Bumps: [llength [dict get $bumps $net]] on $net"
}

# Sum the earlier layout's power by unit, with its clock tree apart
# Dynamic power scales with the clock, leakage does not.
proc grid_unit {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(slice\[[0-9]+\]\.[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc grid_tree_cell {name} {
  foreach pattern $::tree_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set handle [open $power_table]
gets $handle header
if {[string trim $header] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  grid_fail "unexpected header in $power_table: $header"
}
set unit_watts [dict create]
set instance_watts [dict create]
set macro_leakage [dict create]
set tree_watts 0.0
set tree_cells 0
set rows 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    grid_fail "unparsed line in $power_table: $line"
  }
  lassign $fields name cell internal switching leakage total
  set watts [expr {($internal + $switching) * $clock_scale + $leakage}]
  dict set instance_watts $name $watts
  if {$cell eq "fakeregfile_128x64"} {
    dict set macro_leakage $name $leakage
    continue
  }
  if {[grid_tree_cell $name]} {
    set tree_watts [expr {$tree_watts + $watts}]
    incr tree_cells
    continue
  }
  grid_add unit_watts [grid_unit $name] $watts
  incr rows
}
close $handle
if {[dict size $macro_leakage] != 8} {
  grid_fail "expected 8 macro rows in $power_table, found [dict size $macro_leakage]"
}
if {$tree_cells == 0} {
  grid_fail "no clock tree cells ($tree_patterns) in $power_table"
}
set cell_watts [tcl::mathop::+ {*}[dict values $unit_watts]]
puts [format "Power: %.2f mW of cells from %d rows of the earlier layout's table, scaled by %.2f for the clock" \
  [expr {$cell_watts * 1e3}] $rows $clock_scale]
puts [format "Power: %.2f mW of its clock tree in %d cells, shared among the clock pins" \
  [expr {$tree_watts * 1e3}] $tree_cells]

# Read the clock pins' capacitance
foreach file $liberty_files {
  read_liberty $file
}

# Find the clock pins of each cell type once
# LEF marks the cells' clock pins but not the macros', so Liberty decides for both.
proc grid_clock_pins {master} {
  set name [$master getName]
  if {[info exists ::clock_pins($name)]} {
    return $::clock_pins($name)
  }
  if {[$master isBlock] && [llength [get_lib_cells -quiet $name]] == 0} {
    grid_fail "no Liberty cell for macro $name"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set port [get_lib_pins -quiet $name/[$mterm getName]]
    if {[llength $port] == 1 && [get_property $port is_clock]} {
      lappend pins [list [$mterm getName] [get_property $port capacitance]]
    } elseif {[$mterm getSigType] eq "CLOCK"} {
      grid_fail "no Liberty clock pin for $name/[$mterm getName]; add its library to GRID_LIBERTY"
    }
  }
  set ::clock_pins($name) $pins
  return $pins
}

# Read the placed layout and list its loads and clock pins
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set unit_area [dict create]
set loads {}
set sinks {}
set sink_capacitance 0.0
set macros 0
set unfed 0
set later_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  foreach pin [grid_clock_pins $master] {
    lassign $pin pin_name capacitance
    lappend sinks [list $inst [$inst findITerm $pin_name] $capacitance]
    set sink_capacitance [expr {$sink_capacitance + $capacitance}]
  }
  if {[$master isBlock]} {
    lappend loads [list $inst macro 0]
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }

  # Leave out what draws no current or what the tree's share stands for
  # Cells added after placement, such as the spare groups, are joined to the rails only later.
  set fed 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set fed 0
    }
  }
  if {!$fed} {
    incr unfed
    continue
  }
  if {$share eq "unit" && [grid_tree_cell $name]} {
    incr later_tree
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [grid_unit $name]
  if {![dict exists $unit_watts $unit]} {
    set unit top
  }
  grid_add unit_area $unit $area
  lappend loads [list $inst $unit $area]
}
if {$macros != 8} {
  grid_fail "expected 8 macros, found $macros"
}
if {[llength $sinks] == 0} {
  grid_fail "no clock pins found in $odb_file"
}
puts "Layout: [llength $loads] loads, $unfed cells with no supply net left out, $later_tree clock tree cells left out"

# Share each unit's power by cell area, and give each macro its estimate and leakage
set inst_power [dict create]
foreach load $loads {
  lassign $load inst unit area
  set name [string map {\\ ""} [$inst getName]]
  if {$unit eq "macro"} {
    if {![dict exists $macro_leakage $name]} {
      grid_fail "macro $name is not in $power_table"
    }
    set watts [expr {$macro_watts + [dict get $macro_leakage $name]}]
  } elseif {$share eq "instance"} {
    set watts [expr {[dict exists $instance_watts $name] ? [dict get $instance_watts $name] : 0.0}]
  } else {
    set watts [expr {[dict get $unit_watts $unit] * $area / [dict get $unit_area $unit]}]
  }
  grid_add inst_power $inst $watts
}

# Share the tree's power among the clock pins by capacitance
# The tree gives each macro clock pin a leaf buffer of its own beside the pin, so that pin's share goes to the
# nearest standard cell that holds no other macro pin's share. Registers take theirs in place.
if {$share eq "unit"} {
  set centres {}
  foreach load $loads {
    lassign $load inst unit
    if {$unit ne "macro"} {
      set box [$inst getBBox]
      lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set taken [dict create]
  set macro_pins 0
  set farthest 0.0
  foreach sink $sinks {
    lassign $sink inst iterm capacitance
    set watts [expr {$tree_watts * $capacitance / $sink_capacitance}]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set distance Inf
      foreach centre $centres {
        lassign $centre cell x y
        set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$here < $distance && ![dict exists $taken $cell]} {
          set distance $here
          set nearest $cell
        }
      }
      if {$nearest eq ""} {
        grid_fail "no standard cell left near [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict set taken $nearest 1
      set inst $nearest
      incr macro_pins
      set farthest [expr {max($farthest, $distance / double($dbu))}]
    }
    grid_add inst_power $inst $watts
  }
  puts [format "Clock: %d pins of %.1f fF in all, %d of them on macros, each at most %.2f um from the cell that takes its share" \
    [llength $sinks] $sink_capacitance $macro_pins $farthest]
}

# Set each load's power at the scaled peak
set total 0.0
dict for {inst watts} $inst_power {
  set watts [expr {$watts * $load_scale}]
  if {$watts > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  set total [expr {$total + $watts}]
}
puts [format "Power: %.2f mW in all at %.2f times the peak, macros at %.2f mW each and their leakage before scaling" \
  [expr {$total * 1e3}] $load_scale [expr {$macro_watts * 1e3}]]

# Set the kit's sheet resistances in ohms a square, and ohms a cut
set sheets {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 \
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $sheets {
  [$tech findLayer $layer] setResistance $ohms
}

# Feed each rail at its bumps alone
# The solver feeds a net over its pins, so the straps' pins are dropped and a pin is drawn at each bump.
set worst [dict create]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  foreach term [$db_net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$db_net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $db_net ${net}_bumps]
  }
  set pin [odb::dbBPin_create $term]
  foreach bump [dict get $bumps $net] {
    lassign $bump layer x y
    set half [expr {int(1.9 * $dbu)}]
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
}
foreach net {VDD VSS} {
  set voltage_file [grid_setting GRID_OUT .]/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $voltage_file
  set drop 0.0
  set place ""
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
      set place [format "%s at x = %.2f um, y = %.2f um" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $handle
  dict set worst $net [list $drop $place]
}

# Report against the limit
set failed 0
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop place
  set pct [expr {100.0 * $drop / $supply}]
  puts [format "Drop: %s %.2f mV, %.2f%% of %.2f V, limit %.1f%%, worst at %s" $net [expr {1e3 * $drop}] \
    $pct $supply $limit_pct $place]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
puts [expr {$failed ? "GRID ESTIMATE FAIL" : "GRID ESTIMATE PASS"}]
exit $failed
