# Worst paths through listed nets

# Check the inputs
set root [file normalize [file dirname [info script]]/..]
foreach name {PATHS_DEF PATHS_SPEF PATHS_CORNER PATHS_MODE PATHS_NETS PATHS_TSV PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_NETS)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    puts "ERROR: missing or empty input $file"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set kit_corners {slow SS fast FF}
if {![dict exists $kit_corners $corner]} {
  puts "ERROR: corner $corner is neither slow nor fast"
  exit 1
}
if {$::env(PATHS_MODE) ni {func shift capture}} {
  puts "ERROR: mode $::env(PATHS_MODE) is not func, shift or capture"
  exit 1
}
set checks {setup hold}
if {[info exists ::env(PATHS_CHECKS)] && $::env(PATHS_CHECKS) ne ""} {
  set checks $::env(PATHS_CHECKS)
}
foreach check $checks {
  if {$check ni {setup hold}} {
    puts "ERROR: check $check is neither setup nor hold"
    exit 1
  }
}

# Read the net list, one name a line
set nets {}
set stream [open $::env(PATHS_NETS)]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {\s} $line]} {
    puts "ERROR: net list line \"$line\" holds more than one name"
    exit 1
  }
  lappend nets $line
}
close $stream
if {![llength $nets]} {
  puts "ERROR: no nets in $::env(PATHS_NETS)"
  exit 1
}
puts "Nets: [llength $nets] from $::env(PATHS_NETS)"

# Read the kit's views at one corner
# Only one corner is defined, because clock latencies of several corners mix in the port budgets.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1140
define_corners $corner
set kit [dict get $kit_corners $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_${date}.lib*]
  }
}
read_liberty -corner $corner $root/build/views/fakeregfile_128x64.lib

# Read the layout and its extracted wires
if {[catch {read_def $::env(PATHS_DEF)} message]} {
  puts "ERROR: cannot read $::env(PATHS_DEF): $message"
  exit 1
}
if {[catch {read_spef -corner $corner $::env(PATHS_SPEF)} message]} {
  puts "ERROR: cannot read $::env(PATHS_SPEF): $message"
  exit 1
}

# Refuse wires that belong to another layout
# Unloaded spare outputs have no wire and are left out. A driver that has loads but no wire, or a net with
# only part of its pins in the file, means that the SPEF was written for another netlist.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "ERROR: no annotation summary after reading $::env(PATHS_SPEF)"
  exit 1
}
set missing 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set pins [get_pins -quiet $pin]
  if {$pins eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pins]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}

# Look up every net of the SPEF through its name map
set stream [open $::env(PATHS_SPEF)]
set spef [read $stream]
close $stream
set names {}
set map_start [string first "\n*NAME_MAP" $spef]
set map_end [string first "\n*D_NET" $spef]
if {$map_start >= 0 && $map_start < $map_end} {
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef $map_start $map_end]] {
    dict set names *$index $name
  }
}
set layout_nets {}
foreach net [get_nets *] {
  dict set layout_nets [get_full_name $net] 1
}
set spef_nets 0
set foreign 0
foreach {-> key} [regexp -all -inline -line {^\*D_NET (\S+) } $spef] {
  incr spef_nets
  set name $key
  if {[dict exists $names $key]} {
    set name [dict get $names $key]
  }
  set name [regsub -all {\\(.)} $name {\1}]
  if {![dict exists $layout_nets $name]} {
    incr foreign
  }
}
unset spef
if {$partial > 0 || $missing > 0 || $foreign > 0 || $spef_nets == 0} {
  puts "ERROR: $::env(PATHS_SPEF) does not match $::env(PATHS_DEF): $partial partly annotated drivers,\
    $missing loaded drivers without wires, $foreign of $spef_nets SPEF nets not in the layout"
  exit 1
}
puts "Parasitics: $spef_nets nets, all in the layout, and every loaded driver annotated"

# Apply the mode's constraints after the clock tree
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
set ::clock_tree_built 1
source $root/grade_1100mhz/orpine_sf.sdc
set_propagated_clock [all_clocks]

# Find the worst path of a net, or none
proc worst_path {net check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Name a constant on a net that has no timed path
proc constant_note {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return "constant $value"
    }
  }
  return ""
}

# Write one line per net and check
set mode $::env(PATHS_MODE)
set table [open $::env(PATHS_TSV) w]
set report [open $::env(PATHS_REPORT) w]
puts $table [join {net mode corner check status slack_ps startpoint endpoint note} \t]
set counts {timed 0 unconstrained 0 absent 0}
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] > 1} {
    puts "ERROR: $name matches [llength $net] nets"
    exit 1
  }
  foreach check $checks {
    set fields [list $name $mode $corner $check]
    if {$net eq ""} {
      lappend fields absent "" "" "" "not in the layout"
    } else {
      set end [worst_path $net $check]
      if {$end eq ""} {
        lappend fields unconstrained "" "" "" [constant_note $net]
      } else {
        set startpoint [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        lappend fields timed [format %.2f [get_property $end slack]] $startpoint $endpoint ""
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        puts $report "==== $name $check $mode $corner"
        with_output_to_variable text [list report_checks -path_delay $delay -from [get_property $end startpoint] \
          -through $net -to [get_property $end endpoint] -fields {slew cap input_pins fanout} -digits 2]
        puts $report $text
      }
    }
    dict incr counts [lindex $fields 4]
    puts $table [join $fields \t]
    puts [join $fields "  "]
  }
}
close $table
close $report
puts "Paths: [dict get $counts timed] timed, [dict get $counts unconstrained] unconstrained, [dict get $counts absent] absent, in $::env(PATHS_TSV)"
