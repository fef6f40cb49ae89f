# Clock insertion delay and skew of the routed layout

# Stop with a failure
proc skew_fail {message} {
  puts "ERROR: $message"
  puts "CLOCK SKEW FAIL"
  exit 1
}

# Return a setting from the environment, or its default
proc skew_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file dirname [info script]]/..]
set platform [skew_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set results $root/build/flow/results/asap7/orpine_sf/base
set def_file [skew_setting CLOCK_DEF $results/6_final.def]
set sdc_file [skew_setting CLOCK_SDC $root/constraints/orpine_sf.sdc]
set parasitics [skew_setting CLOCK_PARASITICS ""]

# Name a file by its path in the repository
# The build folder is a link out of the checkout, so a file is also looked up under the link's target.
set build_target [file dirname [file normalize [file join $root build entry]]]
proc shown {path} {
  set absolute [file join [pwd] $path]
  foreach {base name} [list $::root "" $::build_target build/] {
    foreach candidate [list $absolute [file normalize $absolute]] {
      if {[string first $base/ $candidate] == 0} {
        return $name[string range $candidate [string length $base/] end]
      }
    }
  }
  return $path
}

# Check the inputs
if {$parasitics eq ""} {
  skew_fail "no sign-off parasitics folder given; set CLOCK_PARASITICS to the configuration's sign-off parasitics"
}
foreach file [list $def_file $sdc_file] {
  if {![file isfile $file]} {
    skew_fail "missing input [shown $file]"
  }
}

# Pick each corner's parasitics
# Only the sign-off's own extraction of this layout is read, and it must be at least as new as the layout.
set corners {slow SS fast FF}
set spef_files {}
foreach {corner tag} $corners {
  set spef $parasitics/$tag.spef
  if {![file isfile $spef]} {
    skew_fail "no sign-off parasitics for the $corner corner: [shown $spef] is missing"
  }
  if {[file mtime $spef] < [file mtime $def_file]} {
    skew_fail "sign-off parasitics [shown $spef] are older than [shown $def_file]"
  }
  dict set spef_files $corner $spef
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the libraries of both corners
suppress_message STA 1140
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set liberty [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
      if {[llength $liberty] != 1} {
        skew_fail "no single $group $vt library for the $corner corner"
      }
      read_liberty -corner $corner $liberty
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_def $def_file

# Read the parasitics and the functional constraints
dict for {corner spef} $spef_files {
  puts "Parasitics of the $corner corner: [shown $spef]"
  read_spef -corner $corner $spef
}
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
if {[llength $clock] != 1} {
  skew_fail "the constraints define no clock clk"
}
set period [get_property $clock period]

# Collect the flops of the tree
# Macros and clock gates are left out because they are no sinks of the tree.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance ref_name] in $macros} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    dict set registers [get_full_name $instance] $pin
  }
}
if {![dict size $registers]} {
  skew_fail "no register is clocked by clk"
}

# Find the registers on port paths
# Ports that the constraints hold constant in this mode are no paths.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set port_registers {}
# Arcs that the constants switch off are not followed.
foreach instance [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
                    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
  set name [get_full_name $instance]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
if {![dict size $port_registers]} {
  skew_fail "no register is on a port path"
}
puts [format "Registers: %d, of which %d on port paths from %d inputs and %d outputs" \
  [dict size $registers] [dict size $port_registers] [llength $inputs] [llength [all_outputs]]]

# Return the arrival of the rising clock at a pin, midway between early and late
proc skew_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return min, mean and max of a list
proc skew_summary {values} {
  set total [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Measure each corner
# The rule holds every port register within 5% of the period or 30 ps of the mean arrival at all registers.
# A register passes when it meets either bound, so the larger one applies.
set tolerance [expr {max(0.05 * $period, 30.0)}]
set failed 0
set rows {}
foreach corner [dict keys $corners] {
  set all {}
  set ports {}
  dict for {name pin} $registers {
    set arrival [skew_arrival $corner $pin]
    if {$arrival eq ""} {
      skew_fail "no clock arrival at [get_full_name $pin] in the $corner corner"
    }
    lappend all $arrival
    if {[dict exists $port_registers $name]} {
      lappend ports [list $arrival $name]
    }
  }
  lassign [skew_summary $all] low mean high
  lappend rows [list $corner "all registers" [llength $all] $low $mean $high]
  lassign [skew_summary [lmap entry $ports { lindex $entry 0 }]] port_low port_mean port_high
  lappend rows [list $corner "port registers" [llength $ports] $port_low $port_mean $port_high]

  # Compare the port registers with the mean
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports {
    list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
  }]] 0]
  lassign $worst offset arrival name
  set verdict [expr {$offset <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  dict set verdicts $corner [format "%s: worst port register %s at %.1f ps, %.1f ps from the mean %.1f ps (limit %.1f), %s" \
    $corner $name $arrival $offset $mean $tolerance $verdict]
}

# Report
puts ""
puts [format "Clock clk, period %.0f ps, mode func; arrivals in ps, midway between early and late" $period]
puts [format "| %-6s | %-15s | %6s | %7s | %7s | %7s | %6s |" corner group count min mean max skew]
puts "|--------|-----------------|--------|---------|---------|---------|--------|"
foreach row $rows {
  lassign $row corner group count low mean high
  puts [format "| %-6s | %-15s | %6d | %7.1f | %7.1f | %7.1f | %6.1f |" $corner $group $count $low $mean $high \
    [expr {$high - $low}]]
}
puts ""
dict for {corner text} $verdicts {
  puts $text
}
if {$failed} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts "CLOCK SKEW PASS"
exit 0
