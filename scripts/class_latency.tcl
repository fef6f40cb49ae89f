# Clock latency of the worst setup path of each class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Read the routed layout's parasitics
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {![file exists $spef]} {
  puts "LATENCY FAIL: no parasitics $spef"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Collect the pins of each class, as the path classes script does
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] rst_n]
set classes [list \
  "snoop and fill inputs" [list -from [get_ports $inputs]] \
  "outputs" [list -to [all_outputs]] \
  "snoop addresses into the stream unit" [list -to [get_cells -hierarchical u_stream.snoop_addr_s2*]] \
  "stream matches to the ports" [list -from [get_cells -hierarchical u_stream.snoop_match_s3*]] \
  "stream compares" [list -to [get_cells -hierarchical u_stream.snoop_match_s3*]] \
  "affinity scores" [list -to [get_cells -hierarchical u_stream.score_f3*]] \
  "affinity update" [list -to [get_cells -hierarchical {u_stream.active_entry* u_stream.history_entry* u_stream.entry_valid* u_stream.active_set*}]] \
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
# Return the last arrival of a clock path in a JSON timing report, in ps
proc last_arrival {text} {
  set found ""
  foreach {all value} [regexp -all -inline {"arrival": ([-+0-9.e]+)} $text] { set found $value }
  if {$found eq ""} { return "-" }
  return [format %.1f [expr {$found * 1e12}]]
}
# Report the launch and capture latency of each class's worst path
# An input's launch is the reference register of its budget, and an output has no capture register.
set count 0
foreach {name selector} $classes {
  set found ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_count 1 {*}$selector] {
    if {[get_full_name [get_property $path startpoint]] ne "rst_n"} { set found $path; break }
  }
  if {$found eq ""} { puts "LATENCY $name none"; continue }
  set start [get_property $found startpoint]
  set end [get_property $found endpoint]
  with_output_to_variable text {report_checks -path_delay max -corner slow -from $start -to $end -format json}
  set source [string range $text [string first {"source_clock_path"} $text] [string first {"source_path"} $text]]
  set target_at [string first {"target_clock_path"} $text]
  set target [expr {$target_at < 0 ? "" : [string range $text $target_at [string first {"data_arrival_time"} $text]]}]
  set crpr "-"
  regexp {"crpr": ([-+0-9.e]+)} $text -> crpr
  if {$crpr ne "-"} { set crpr [format %.1f [expr {$crpr * 1e12}]] }
  puts [format "LATENCY %-38s %7.1f launch %6s capture %6s crpr %5s  %s -> %s" $name [get_property $found slack] \
    [last_arrival $source] [last_arrival $target] $crpr [get_full_name $start] [get_full_name $end]]
  incr count
}
if {$count == 0} {
  puts "LATENCY FAIL: no class has a path"
  exit 1
}
