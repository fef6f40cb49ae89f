# ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Read the layout, both corners and the constraints
proc eco_read {input} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $input
  # The port budgets follow the built tree, as after the clock tree stage.
  set ::clock_tree_built 1
  log_cmd source $::env(POST_CTS_SDC_FILE)
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
}

# Extract the routed wires for both corners
# Nets without wires keep placement estimates.
proc eco_extract {name} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Collect the timing and electrical figures
proc eco_figures {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set figures "$check slack $corner (ps)" [format %.1f $worst]
    }
  }
  dict set figures "setup TNS (ps)" [sta::format_time [sta::total_negative_slack_cmd max] 1]
  dict set figures "setup failing ends" [sta::endpoint_violation_count max]
  dict set figures "hold failing ends" [sta::endpoint_violation_count min]
  dict set figures "slew violators" [sta::max_slew_violation_count]
  dict set figures "capacitance violators" [sta::max_capacitance_violation_count]
  dict set figures "fanout violators" [sta::max_fanout_violation_count]
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [lsearch -exact $::eco_fill_masters [$master getName]] >= 0} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set figures "cells without fill" $cells
  dict set figures "cell area without fill (um2)" [format %.1f $area]
  return $figures
}

# Count what fails
proc eco_failures {figures} {
  set count 0
  foreach key {"setup failing ends" "hold failing ends" "slew violators" "capacitance violators" "fanout violators"} {
    incr count [dict get $figures $key]
  }
  return $count
}

# Print figures side by side
proc eco_table {title columns} {
  puts "ECO: $title"
  set keys [dict keys [lindex $columns 1]]
  foreach key $keys {
    set line [format "ECO:   %-30s" $key]
    foreach {name figures} $columns {
      append line [format " %12s" [dict get $figures $key]]
    }
    puts $line
  }
}

# List the failing ends and the electrical violators
proc eco_report_failures {} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
        -format end
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set input [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
set started [clock seconds]
set ::eco_fill_masters $::env(FILL_CELLS)
puts "ECO: input $input"
puts "ECO: constraints $::env(POST_CTS_SDC_FILE)"

eco_read $input
eco_extract before
set before [eco_figures]
eco_table "figures of the routed layout" [list before $before]

# Copy the layout through when nothing fails
# cp gives the copy a new time stamp, which make needs, where file copy keeps the input's.
if {[eco_failures $before] == 0} {
  exec cp $input $output
  puts "ECO: nothing fails, no cell changed; $output is a copy of the input"
  puts "ECO: took [expr {[clock seconds] - $started}] s"
  exit
}
puts "ECO: [eco_failures $before] violations to repair"
eco_report_failures

# Note each cell's master, place and nets, without the fill
set block [ord::get_db_block]
log_cmd remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair by sizing and buffering
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[dict get $before "slew violators"] + [dict get $before "capacitance violators"] \
      + [dict get $before "fanout violators"] > 0} {
  set design_args {}
  append_env_var design_args CAP_MARGIN -cap_margin 1
  append_env_var design_args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$design_args
}
if {[dict get $before "setup failing ends"] > 0} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "size buffer" -verbose
}
# Repair hold to 0 ps, so that only the failing ends get buffers. With the flow's own margin the repair also pads
# the forty or so ends that meet hold by under 15 ps, which took 677 buffers for one failing end in run eco_01.
if {[dict get $before "hold failing ends"] > 0} {
  log_cmd repair_timing -hold -hold_margin 0 -verbose
}

# Sort the cells into new, resized and removed ones
set changed {}
set changed_names [dict create]
set changes {}
set nets_to_route {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend changes [list added $name $master]
    lappend changed $inst
    dict set changed_names $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    lappend changes [list resized $name "[lindex [dict get $cells_before $name] 0] -> $master"]
    lappend changed $inst
    dict set changed_names $name 1
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changes [list removed $name [lindex [dict get $cells_before $name] 0]]
    lappend nets_to_route {*}[lindex [dict get $cells_before $name] 2]
  }
}

# Print the changes, in full up to 40 and then by kind and cell
foreach change [lrange $changes 0 39] {
  puts [format "ECO: %-8s %-40s %s" {*}$change]
}
if {[llength $changes] > 40} {
  puts "ECO: ... and [expr {[llength $changes] - 40}] more"
}
set kinds [dict create]
foreach change $changes {
  dict incr kinds "[lindex $change 0] [lindex $change 2]"
}
dict for {kind count} $kinds {
  puts "ECO: $count $kind"
}

# Place the changed cells and hold every other cell where it stands
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count cells that moved without a change, which the lock must prevent
set moved 0
foreach inst $locked {
  set name [$inst getName]
  if {[$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
    incr moved
    lappend nets_to_route {*}[lindex [dict get $cells_before $name] 2]
  }
}

# Drop the wires of every net whose pins changed or moved
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets_to_route [$net getName]
    }
  }
}
set nets_to_route [lsort -unique $nets_to_route]
set wires_destroyed 0
foreach name $nets_to_route {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_destroyed
  }
}
puts "ECO: [llength $changes] cells changed, $moved others moved;\
  [llength $nets_to_route] nets to route again, $wires_destroyed of them with wires"

# Route the changed nets
log_cmd global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
if {[check_antennas] > 0} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}

# Fill the rows again and join the supply pins
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Check the layout before writing it
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt -marker_name ECO_DRC
set violations 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "ECO_DRC"} {
    incr violations [$category getMarkerCount]
  }
}
set antennas [check_antennas]
if {![design_is_routed]} {
  error "ECO: the layout has unrouted nets after the ECO"
}
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router violations and $antennas antenna violations after the ECO"
}

# Time the result on its own extraction
eco_extract after
set after [eco_figures]
eco_table "figures before and after" [list before $before after $after]
if {[eco_failures $after] > 0} {
  puts "ECO: [eco_failures $after] violations remain"
  eco_report_failures
}

write_db $output
puts "ECO: wrote $output; router violations 0, antenna violations 0"
puts "ECO: took [expr {[clock seconds] - $started}] s"
