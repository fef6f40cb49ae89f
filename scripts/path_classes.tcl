# Worst setup paths by class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Time the layout against other constraints, such as a faster grade's
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  puts "PATHS constraints $::env(PATHS_SDC)"
}

# Estimate wires as the stage allows
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $::env(TIMING_STAGE)] || [string match 6_* $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Collect the pins of each class
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] rst_n]
set classes [list \
  "snoop and fill inputs" [list -from [get_ports $inputs]] \
  "outputs" [list -to [all_outputs]] \
  "snoop addresses into the stream unit (S1 to S2)" [list -to [get_cells -hierarchical u_stream.snoop_addr_s2*]] \
  "stream matches to the ports (S3)" [list -from [get_cells -hierarchical u_stream.snoop_match_s3*]] \
  "stream compares (S2 to S3)" [list -to [get_cells -hierarchical u_stream.snoop_match_s3*]] \
  "affinity scores (F2 to F3)" [list -to [get_cells -hierarchical u_stream.score_f3*]] \
  "affinity update (F3)" [list -to [get_cells -hierarchical {u_stream.active_entry* u_stream.history_entry* u_stream.entry_valid* u_stream.active_set*}]] \
  "macro read" [list -from [get_pins -of_objects $macros -filter "direction == output"]] \
  "macro write" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  "forward ready" [list -from [get_ports fwd_ready]] \
  "forward merge" [list -to [get_cells -hierarchical u_fwd_merge.*]] \
  "forward queues" [list -to [get_cells -hierarchical slice*.u_fwd_queue.*]] \
  "configuration" [list -to [get_cells -hierarchical u_cfg.*]] \
  "range compares" [list -to [get_cells -hierarchical u_range.*]] \
  "port filters" [list -to [get_cells -hierarchical slice*.u_port_filter.*]] \
  "snoop cache control" [list -to [get_cells -hierarchical slice*.u_snoop_cache.*]] \
  "all" {} \
]

# Report the worst path of each class at the slow corner
# Paths from rst_n are left out, since they have a bound of their own and no clock.
puts [format "PATHS %-48s %9s %6s  %s" class "slack ps" points "start -> end"]
foreach {name selector} $classes {
  set found ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_count 1 {*}$selector] {
    if {[get_full_name [get_property $path startpoint]] ne "rst_n"} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    puts [format "PATHS %-48s %9s" $name "none"]
    continue
  }
  set path $found
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set depth [llength [get_property $path points]]
  puts [format "PATHS %-48s %9.1f %6d  %s -> %s" $name $slack $depth $start $end]
}

# Count failing ends by class of the end register
set ends [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end /] 0]
  regsub -all {\\} $unit {} unit
  regsub {^slice\[[0-9]\]} $unit {slice[p]} unit
  regsub {(\[[0-9]+\])?\$.*$} $unit {} unit
  regsub -all {\[[0-9]+\]} $unit {[i]} unit
  dict incr ends $unit
}
dict for {unit count} $ends {
  puts [format "FAILING %-40s %6d" $unit $count]
}
report_worst_slack -max
report_tns -max
