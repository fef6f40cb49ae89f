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
set sdc_file [grid_setting GRID_SDC [file rootname $odb_file].sdc]
set clock_scale [grid_setting GRID_CLOCK_SCALE 1.1]
set load_scale [grid_setting GRID_LOAD_SCALE 1.25]
set macro_watts [expr {[grid_setting GRID_MACRO_MW 2.2] * 1e-3}]
set limit_pct [grid_setting GRID_LIMIT_PCT 3.0]
# GRID_SHARE=instance gives each cell its own figure from the table, to compare a routed layout with its own sign-off.
set share [grid_setting GRID_SHARE unit]
set tree_patterns {clkbuf_* clkload*}
set supply 0.7

# Take the tree's libraries and settings from the platform of the typical libraries, as the flow's tree stage has them
# The builder places the leaf buffers of the macro clock pins, where the routed peak lies, in the same rows from the
# same placed layout, libraries and settings.
set platform [file dirname [file dirname [file dirname [lindex $liberty_files 0]]]]
set tree_liberty [grid_setting GRID_TREE_LIBERTY ""]
if {$tree_liberty eq ""} {
  foreach flavor {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
      lappend tree_liberty {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_SS_nldm_*.lib*]]
    }
  }
  lappend tree_liberty {*}[lsearch -all -inline -not $liberty_files */asap7sc7p5t_*]
}
set tree_rc [grid_setting GRID_TREE_RC $platform/setRC.tcl]
set tree_hook [grid_setting GRID_TREE_TCL $root/flow/hooks/pre_cts.tcl]
# Bar the cells that the layout configurations bar
set tree_dont_use [grid_setting GRID_TREE_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
if {$share ni {unit instance}} {
  grid_fail "GRID_SHARE is '$share', not unit or instance"
}
if {$liberty_files eq ""} {
  grid_fail "no Liberty files in GRID_LIBERTY, so the clock pins are unknown"
}
set inputs [list $odb_file $power_table $config {*}$liberty_files]
if {$share eq "unit"} {
  set slow_libraries [llength [lsearch -all $tree_liberty */asap7sc7p5t_*_SS_*]]
  if {$slow_libraries != 15} {
    grid_fail "found $slow_libraries slow-corner cell libraries for the clock tree in $platform, not 15"
  }
  lappend inputs $sdc_file {*}$tree_liberty $tree_rc $tree_hook
}
foreach file $inputs {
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
set tree_rows {}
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
    lappend tree_rows [list [expr {$switching * $clock_scale}] $watts]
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

# Read the slow-corner libraries that time the tree, and the macros' own
if {$share eq "unit"} {
  foreach file $tree_liberty {
    read_liberty $file
  }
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
    set port {}
    foreach library $::typical_libraries {
      if {$port eq ""} {
        set port [get_lib_pins -quiet $library/$name/[$mterm getName]]
      }
    }
    if {$port eq ""} {
      set port [lindex [get_lib_pins -quiet $name/[$mterm getName]] 0]
    }
    if {[llength $port] == 1 && [get_property $port is_clock]} {
      lappend pins [list [$mterm getName] [get_property $port capacitance]]
    } elseif {[$mterm getSigType] eq "CLOCK"} {
      grid_fail "no Liberty clock pin for $name/[$mterm getName]; add its library to GRID_LIBERTY"
    }
  }
  set ::clock_pins($name) $pins
  return $pins
}

# Read the placed layout
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Build the clock tree on this copy of the layout as the flow's tree stage builds it
# The timing repair that follows the tree in the flow is left out, so the buffers stay where the builder put them.
# A layout past the tree stage keeps its own tree.
set built_tree 0
foreach inst [$block getInsts] {
  incr built_tree [grid_tree_cell [$inst getName]]
}
if {$share eq "unit" && $built_tree > 0} {
  read_sdc $sdc_file
  puts "Clock: the layout keeps its own tree of $built_tree cells"
} elseif {$share eq "unit"} {
  read_sdc $sdc_file
  source $tree_rc
  source $tree_hook
  set_dont_use $tree_dont_use
  set before [llength [$block getInsts]]
  if {[catch {
    repair_clock_inverters
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
    detailed_placement
  } message]} {
    grid_fail "the clock tree could not be built: $message"
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "Clock: tree of $added cells built and placed as the flow's tree stage builds it"
}

# Read the clock pins' capacitance from the typical libraries
# The tree is built first, because the builder sizes its buffers differently with these libraries loaded.
set timing_libraries [lmap library [get_libs -quiet *] {get_name $library}]
foreach file $liberty_files {
  read_liberty $file
}
set typical_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $timing_libraries} {
    lappend typical_libraries [get_name $library]
  }
}

# List the loads and clock pins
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

# Find the cells that the table names
# A placed layout of the table's own netlist keeps most cell names, and each such cell takes its own figure. The rest
# of each unit's power goes by area to the unit's cells that the table lacks, or to all its cells where there are none.
set rest_watts $unit_watts
set rest_area [dict create]
set named 0
set named_watts 0.0
foreach load $loads {
  lassign $load inst unit area
  set name [string map {\\ ""} [$inst getName]]
  if {$unit eq "macro"} {
    continue
  }
  if {[dict exists $instance_watts $name]} {
    grid_add rest_watts $unit [expr {-[dict get $instance_watts $name]}]
    incr named
    set named_watts [expr {$named_watts + [dict get $instance_watts $name]}]
  } else {
    grid_add rest_area $unit $area
  }
}
if {$share eq "unit"} {
  puts [format "Power: %.2f mW on %d cells that the table names, %.2f mW on the others by area" \
    [expr {$named_watts * 1e3}] $named [expr {([tcl::mathop::+ {*}[dict values $rest_watts]]) * 1e3}]]
}

# Give each cell its power, and each macro its estimate and leakage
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
  } elseif {[dict exists $instance_watts $name]} {
    set watts [dict get $instance_watts $name]
    if {![dict exists $rest_area $unit]} {
      set watts [expr {$watts + [dict get $rest_watts $unit] * $area / [dict get $unit_area $unit]}]
    }
  } else {
    set watts [expr {[dict get $rest_watts $unit] * $area / [dict get $rest_area $unit]}]
  }
  grid_add inst_power $inst $watts
}

# Price a macro clock pin's leaf buffer from the earlier tree
# The tree gives each macro clock pin a buffer of its own. It draws the pin's switching power at the clock and its own
# internal power, about a quarter more than the pin's share of the tree by capacitance. The earlier tree's buffers with
# the switching power of one such pin give the price, as the median of their whole power.
proc grid_pin_price {capacitance} {
  set switching [expr {[sta::capacitance_ui_sta $capacitance] * $::supply * $::supply / $::period}]
  set matches {}
  foreach row $::tree_rows {
    lassign $row tree_switching watts
    if {abs($tree_switching - $switching) <= 0.05 * $switching} {
      lappend matches $watts
    }
  }
  if {[llength $matches] < $::macro_pin_count / 2} {
    grid_fail [format "only %d buffers of the earlier tree switch %.2f uW, the power of one %.1f fF macro clock pin" \
      [llength $matches] [expr {$switching * 1e6}] $capacitance]
  }
  set matches [lsort -real $matches]
  return [list [lindex $matches [expr {[llength $matches] / 2}]] [llength $matches]]
}

if {$share eq "unit"} {
  set periods [lsort -unique -real [lmap clock [all_clocks] {get_property $clock period}]]
  if {[llength $periods] != 1} {
    grid_fail "expected one clock period in $sdc_file, found '$periods'"
  }
  set period [sta::time_ui_sta [lindex $periods 0]]

  # Price the macro pins, and share the rest of the tree among the registers by capacitance
  set macro_pin_count 0
  foreach sink $sinks {
    lassign $sink inst
    if {[[$inst getMaster] isBlock]} {
      incr macro_pin_count
    }
  }
  set prices [dict create]
  set macro_tree_watts 0.0
  set register_capacitance 0.0
  foreach sink $sinks {
    lassign $sink inst iterm capacitance
    if {![[$inst getMaster] isBlock]} {
      set register_capacitance [expr {$register_capacitance + $capacitance}]
      continue
    }
    if {![dict exists $prices $capacitance]} {
      dict set prices $capacitance [grid_pin_price $capacitance]
    }
    set macro_tree_watts [expr {$macro_tree_watts + [lindex [dict get $prices $capacitance] 0]}]
  }
  set register_tree_watts [expr {$tree_watts - $macro_tree_watts}]
  if {$register_tree_watts <= 0.0 || $register_capacitance <= 0.0} {
    grid_fail [format "the macro clock pins' buffers take %.2f mW of a %.2f mW tree" [expr {$macro_tree_watts * 1e3}] \
      [expr {$tree_watts * 1e3}]]
  }

  # Give each macro pin's share to the buffer that the tree put beside it, and join that buffer to the rails
  # The registers' share stays on the registers. Giving it to the buffers that drive them read up to 0.04 points
  # under the routed drop.
  set leaves {}
  foreach sink $sinks {
    lassign $sink inst iterm capacitance
    if {![[$inst getMaster] isBlock]} {
      grid_add inst_power $inst [expr {$register_tree_watts * $capacitance / $register_capacitance}]
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![grid_tree_cell [$driver getName]]} {
      grid_fail "no clock tree buffer drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach driver_term [$driver getITerms] {
      if {[$driver_term getNet] ne "NULL"} {
        continue
      }
      switch [$driver_term getSigType] {
        POWER { $driver_term connect [$block findNet VDD] }
        GROUND { $driver_term connect [$block findNet VSS] }
      }
    }
    grid_add inst_power $driver [lindex [dict get $prices $capacitance] 0]
    lappend leaves [list $driver "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  puts [format "Clock: %d pins of %.1f fF in all, period %.0f ps, tree %.2f mW shared among the registers" \
    [llength $sinks] $sink_capacitance [expr {$period * 1e12}] [expr {$register_tree_watts * 1e3}]]
  dict for {capacitance price} $prices {
    lassign $price watts matches
    puts [format "Clock: macro pins of %.1f fF, each with a buffer of %.2f uW, the median of %d in the earlier tree" \
      $capacitance [expr {$watts * 1e6}] $matches]
  }
  foreach leaf $leaves {
    lassign $leaf driver pin
    set box [$driver getBBox]
    puts [format "Clock: %s takes the share of %s at x = %.2f um, y = %.2f um" [$driver getName] $pin \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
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
