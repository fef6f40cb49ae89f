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
set clock_scale [grid_setting GRID_CLOCK_SCALE 1.1]
set load_scale [grid_setting GRID_LOAD_SCALE 1.25]
set macro_watts [expr {[grid_setting GRID_MACRO_MW 2.2] * 1e-3}]
set limit_pct [grid_setting GRID_LIMIT_PCT 3.0]
set supply 0.7
foreach file [list $odb_file $power_table $config] {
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

# Sum the earlier layout's power by unit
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
set handle [open $power_table]
gets $handle header
if {[string trim $header] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  grid_fail "unexpected header in $power_table: $header"
}
set unit_watts [dict create]
set rows 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    grid_fail "unparsed line in $power_table: $line"
  }
  lassign $fields name cell internal switching leakage total
  if {$cell eq "fakeregfile_128x64"} {
    continue
  }
  set watts [expr {($internal + $switching) * $clock_scale + $leakage}]
  grid_add unit_watts [grid_unit $name] $watts
  incr rows
}
close $handle
set cell_watts [tcl::mathop::+ {*}[dict values $unit_watts]]
puts [format "Power: %.2f mW of cells from %d rows of the earlier layout's table, scaled by %.2f for the clock" \
  [expr {$cell_watts * 1e3}] $rows $clock_scale]

# Read the placed layout and share each unit's power by cell area
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set unit_area [dict create]
set loads {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend loads [list $inst macro 0]
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [grid_unit [$inst getName]]
  if {![dict exists $unit_watts $unit]} {
    set unit top
  }
  grid_add unit_area $unit $area
  lappend loads [list $inst $unit $area]
}
if {$macros != 8} {
  grid_fail "expected 8 macros, found $macros"
}
set total 0.0
foreach load $loads {
  lassign $load inst unit area
  if {$unit eq "macro"} {
    set watts $macro_watts
  } else {
    set watts [expr {[dict get $unit_watts $unit] * $area / [dict get $unit_area $unit]}]
  }
  set watts [expr {$watts * $load_scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "Power: %.2f mW in all at %.2f times the peak, macros at %.2f mW each before scaling" \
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
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
    }
  }
  close $handle
  dict set worst $net $drop
}

# Report against the limit
set failed 0
foreach net {VDD VSS} {
  set pct [expr {100.0 * [dict get $worst $net] / $supply}]
  puts [format "Drop: %s %.2f mV, %.2f%% of %.2f V, limit %.1f%%" $net [expr {1e3 * [dict get $worst $net]}] \
    $pct $supply $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
puts [expr {$failed ? "GRID ESTIMATE FAIL" : "GRID ESTIMATE PASS"}]
exit $failed
