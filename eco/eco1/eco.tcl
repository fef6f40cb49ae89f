# ECO 1: CTRL defeature bits

source $::env(SCRIPTS_DIR)/load.tcl

set input $::env(ECO_INPUT)
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
set started [clock seconds]
puts "ECO1: input $input"

# Read the release 1.0 layout with both corners and the constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
set ::clock_tree_built 1
log_cmd source $::env(POST_CTS_SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_masters $::env(FILL_CELLS)

# Extract the routed wires for both corners
# Nets without wires, such as those of the ECO before routing, keep global-route estimates.
proc extract {name} {
  estimate_parasitics -global_routing
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco1_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Collect the worst slacks and the failing ends
proc timing_figures {} {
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
  dict set figures "setup failing ends" [sta::endpoint_violation_count max]
  dict set figures "hold failing ends" [sta::endpoint_violation_count min]
  dict set figures "slew violators" [sta::max_slew_violation_count]
  dict set figures "capacitance violators" [sta::max_capacitance_violation_count]
  dict set figures "fanout violators" [sta::max_fanout_violation_count]
  return $figures
}

# List the failing ends and the electrical violators
proc report_failures {} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc failures {figures} {
  set count 0
  foreach key {"setup failing ends" "hold failing ends" "slew violators" "capacitance violators" "fanout violators"} {
    incr count [dict get $figures $key]
  }
  return $count
}

# Find a register by its RTL name, whatever suffix synthesis gave it
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO1: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the combinational cells in the fan-in of a pin, up to registers, macros and ports
proc fanin_cone {iterm} {
  set cone [dict create]
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}

# Collect the registers that a cell's output reaches through combinational cells
proc register_fanout {inst} {
  set reached [dict create]
  set seen [dict create]
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    set output [output_iterm $cell]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set next [$sink getInst]
      set master [$next getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set reached [$next getName] 1
      } elseif {![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend pending $next
      }
    }
  }
  return [dict keys $reached]
}

# Follow a net through buffers and inverters to the pins that use it, with the polarity each sees
proc leaf_sinks {net polarity} {
  set leaves {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set master [[$sink getInst] getMaster]
    if {![$master isSequential] && ([is_buffer $master] || [is_inverter $master])} {
      set next_net [[output_iterm [$sink getInst]] getNet]
      set next_polarity [expr {[is_inverter $master] ? !$polarity : $polarity}]
      lappend leaves {*}[leaf_sinks $next_net $next_polarity]
    } else {
      lappend leaves [list $sink $polarity]
    }
  }
  return $leaves
}

# Note every cell's master and place before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO1: [dict size $cells_before] cells in the release 1.0 layout"

extract before
set before [timing_figures]

# Find the nets of the change
set ctrl_register [find_register u_cfg.filter_en]
set ctrl_clock [pin_net $ctrl_register CLK]
set ctrl_scan_enable [pin_net $ctrl_register SE]
set chain_net [pin_net $ctrl_register QN]
set stream_data [pin_net [find_register "u_cfg.range_words\[0\].base_low_word\[2\]"] D]
set cache_data [pin_net [find_register "u_cfg.range_words\[0\].base_low_word\[3\]"] D]
set answer_valid [pin_net [find_register u_cfg.cfg_valid] D]
set read_opcode [pin_net [find_register "slice\[0\].u_port_filter.s4_opcode\[0\]"] QN]
set index_bits {}
foreach bit {32 33 34 35 36 37} {
  lappend index_bits [pin_net [find_register "slice\[0\].u_port_filter.s4_addr\[$bit\]"] QN]
}
foreach name {ctrl_clock ctrl_scan_enable chain_net stream_data cache_data answer_valid read_opcode} {
  puts [format "ECO1: %-18s %s" $name [[set $name] getName]]
}
puts "ECO1: index bits      [lmap net $index_bits {$net getName}]"

# The next flop on the chain after filter_en
set chain_next {}
foreach sink [$chain_net getITerms] {
  if {[[$sink getMTerm] getName] eq "SI"} {
    lappend chain_next $sink
  }
}
if {[llength $chain_next] != 1} {
  error "ECO1: filter_en feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
puts "ECO1: chain continues at [[$chain_next getInst] getName]"

# Open an incremental global route
log_cmd global_route -start_incremental

# Create cells and nets
set added {}
set touched_nets {}
proc new_cell {master_name name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO1: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  return $inst
}

proc new_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block ${name}_net]
  lappend touched_nets [$net getName]
  return $net
}

proc attach {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

# Add the two CTRL bits on the CTRL register's own gated clock
# The new registers take the name that synthesis gives the same RTL register, with filter_en's reset suffix.
set flop_master [[$ctrl_register getMaster] getName]
set register_suffix [string range [$ctrl_register getName] [string length u_cfg.filter_en] end]
set stream_off [new_cell $flop_master u_cfg.stream_off$register_suffix]
set cache_off [new_cell $flop_master u_cfg.cache_off$register_suffix]
set stream_on_enable [new_net eco1_stream_off_n]
set cache_on_enable [new_net eco1_cache_off_n]
attach $stream_off CLK $ctrl_clock
attach $stream_off D $stream_data
attach $stream_off SE $ctrl_scan_enable
attach $stream_off QN $stream_on_enable
attach $cache_off CLK $ctrl_clock
attach $cache_off D $cache_data
attach $cache_off SE $ctrl_scan_enable
attach $cache_off QN $cache_on_enable

# Stitch them into the chain right after filter_en
attach $stream_off SI $chain_net
attach $cache_off SI $stream_on_enable
attach [$chain_next getInst] SI $cache_on_enable

# Gate the stream_on copy that each port registers into S3
set gated 0
set stream_nets [dict create]
foreach port {0 1 2 3} {
  set register [find_register "slice\[$port\].u_port_filter.s3_stream_on"]
  dict lappend stream_nets [[pin_net $register D] getName] $register
}
dict for {net_name registers} $stream_nets {
  set gate [new_cell AND2x2_ASAP7_75t_R eco1_stream_gate_$gated]
  set gated_net [new_net eco1_stream_proof_$gated]
  attach $gate A [$block findNet $net_name]
  attach $gate B $stream_on_enable
  attach $gate Y $gated_net
  foreach register $registers {
    attach $register D $gated_net
  }
  puts "ECO1: $net_name into [llength $registers] S3 stream_on registers through [$gate getName]"
  incr gated
}

# Gate the snoop-cache hit where it enters each port's decision
# The hit also travels in the queue record, which must stay as it is, so only pins in the fan-in of the port's
# response register are moved.
set cache_off_true ""
foreach port {0 1 2 3} {
  set hit_register [find_register "slice\[$port\].u_snoop_cache.lookup_hit_s4"]
  set response [find_register "slice\[$port\].u_port_filter.rsp_forwarded"]
  set decision [fanin_cone [$response findITerm D]]
  set moved 0
  foreach leaf [leaf_sinks [pin_net $hit_register QN] 0] {
    lassign $leaf sink polarity
    set inst [$sink getInst]
    if {![dict exists $decision [$inst getName]]} {
      continue
    }
    set reached [register_fanout $inst]
    if {$reached ne [list [$response getName]]} {
      error "ECO1: decision cell [$inst getName] of port $port also reaches [llength $reached] registers: $reached"
    }
    set net [$sink getNet]
    set gated_net [new_net eco1_cache_hit_${port}_$moved]
    if {$polarity} {
      set gate [new_cell AND2x2_ASAP7_75t_R eco1_cache_gate_${port}_$moved]
      attach $gate A $net
      attach $gate B $cache_on_enable
    } else {
      # The pin sees the hit inverted, so cache_off must force it to 1.
      if {$cache_off_true eq ""} {
        set inverter [new_cell INVx2_ASAP7_75t_R eco1_cache_off_inverter]
        set cache_off_true [new_net eco1_cache_off]
        attach $inverter A $cache_on_enable
        attach $inverter Y $cache_off_true
      }
      set gate [new_cell OR2x2_ASAP7_75t_R eco1_cache_gate_${port}_$moved]
      attach $gate A $net
      attach $gate B $cache_off_true
    }
    attach $gate Y $gated_net
    attach $inst [[$sink getMTerm] getName] $gated_net
    puts "ECO1: port $port hit [expr {$polarity ? "true" : "inverted"}] at [$inst getName]/[[$sink getMTerm] getName]\
      through [$gate getName]"
    incr moved
  }
  if {$moved == 0} {
    error "ECO1: no decision pin found for the snoop-cache hit of port $port"
  }
}

# Read both bits back in CTRL bits 2 and 3
# The answer register takes read_value only on a read of CTRL (index 0, opcode bit 0 set). The valid register's
# data input is the request valid with the reset applied, and it comes late from the reset pin, so it enters at
# the last gate. Everything else comes straight from registers.
set index_low [new_cell AND4x1_ASAP7_75t_R eco1_index_low]
set index_other [new_cell NAND3x1_ASAP7_75t_R eco1_index_other]
set index_low_net [new_net eco1_index_low]
set index_other_net [new_net eco1_index_other]
foreach pin {A B C D} net [lrange $index_bits 0 3] {
  attach $index_low $pin $net
}
attach $index_low Y $index_low_net
attach $index_other A $index_low_net
attach $index_other B [lindex $index_bits 4]
attach $index_other C [lindex $index_bits 5]
attach $index_other Y $index_other_net
foreach bit {2 3} enable [list $stream_on_enable $cache_on_enable] {
  set answer [find_register "u_cfg.cfg_data\[$bit\]"]
  set old_data [pin_net $answer D]
  set value [new_cell NOR3x1_ASAP7_75t_R eco1_ctrl_bit_$bit]
  set merge [new_cell AO21x1_ASAP7_75t_L eco1_answer_bit_$bit]
  set value_net [new_net eco1_ctrl_bit_$bit]
  set data_net [new_net eco1_answer_bit_$bit]
  attach $value A $read_opcode
  attach $value B $index_other_net
  attach $value C $enable
  attach $value Y $value_net
  attach $merge A1 $answer_valid
  attach $merge A2 $value_net
  attach $merge B $old_data
  attach $merge Y $data_net
  attach $answer D $data_net
}

# Collect the fill of every row, in order along the row
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "ECO1: fill in [dict size $fill_rows] rows, site width $site_width"

# Put a cell in place of fill cells that abut one another and add up to its width
# A run that leaves fill on both sides is preferred, so that the new cell's pins stay easy to reach. Where no
# run adds up exactly, the rest of the run gets new one-site fill cells.
set removed_fill {}
set added_fill {}
set spans [dict create]
proc place_in_fill {inst target_x target_y} {
  global block db fill_rows removed_fill added_fill site_width
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [lsort -integer [dict keys $fill_rows]] {
    set distance_y [expr {abs($y - $target_y)}]
    if {$best ne "" && $distance_y > [lindex $best 0]} {
      continue
    }
    set fills [dict get $fill_rows $y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fills $first 0]
      set end $start
      set last $first
      while {$last < $count && [lindex $fills $last 0] == $end && $end - $start < $width} {
        set end [expr {$end + [lindex $fills $last 1]}]
        incr last
      }
      if {$end - $start < $width} {
        continue
      }
      set inside [expr {$first > 0 && [lindex $fills [expr {$first - 1}] 0] + [lindex $fills [expr {$first - 1}] 1] == $start
        && $last < $count && [lindex $fills $last 0] == $end}]
      set cost [expr {$distance_y + abs($start - $target_x) + ($inside ? 0 : 20 * $site_width)
        + ($end - $start - $width) * 10}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first $last $start $end]
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: no fill run wide enough for [$inst getName]"
  }
  lassign $best cost y first last start end
  set fills [dict get $fill_rows $y]
  set orient ""
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    set fill_inst [$block findInst [lindex $fill 2]]
    set orient [$fill_inst getOrient]
    lappend removed_fill [list [lindex $fill 2] [[$fill_inst getMaster] getName]]
    odb::dbInst_destroy $fill_inst
  }
  set remaining [lreplace $fills $first [expr {$last - 1}]]
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  dict set ::spans [$inst getName] [list $start $y $width $orient]
  dict set fill_rows $y $remaining
  fill_gap [expr {$start + $width}] $y [expr {$end - $start - $width}] $orient
}

# Fill a gap in a row with one-site fill cells
proc fill_gap {x y width orient} {
  global block db fill_rows added_fill
  set filler [$db findMaster [lindex $::env(FILL_CELLS) 0]]
  set fills [dict get $fill_rows $y]
  set end [expr {$x + $width}]
  while {$x < $end} {
    set name eco1_fill_[llength $added_fill]
    set fill_inst [odb::dbInst_create $block $filler $name]
    $fill_inst setOrient $orient
    $fill_inst setLocation $x $y
    $fill_inst setPlacementStatus PLACED
    lappend added_fill $name
    lappend fills [list $x [$filler getWidth] $name]
    set x [expr {$x + [$filler getWidth]}]
  }
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}

# Place each new cell near the placed cells it connects to
# Clock and scan-enable nets are left out of the centre, because their cells lie all over the die.
proc place_near_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "ECO1: [$inst getName] connects to no placed cell"
  }
  set target_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set target_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  place_in_fill $inst $target_x $target_y
  lassign [$inst getLocation] x y
  puts [format "ECO1: placed %-28s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

foreach inst $added {
  place_near_neighbours $inst
}
log_cmd check_placement -verbose

# Route the changed nets
# Every net that gained or lost a pin loses its wires, and the router connects it afresh.
proc route_changes {} {
  global block touched_nets
  set touched_nets [lsort -unique $touched_nets]
  set wires_destroyed 0
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires_destroyed
    }
  }
  puts "ECO1: [llength $touched_nets] nets to route, $wires_destroyed of them had wires"
  log_cmd global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd detailed_route {*}$route_args
  if {[check_antennas] > 0} {
    log_cmd repair_antennas
    log_cmd detailed_route {*}$route_args
  }
  global_connect
}

route_changes
extract routed
set routed [timing_figures]
set after $routed

# Repair new failures by sizing and buffering, with every release 1.0 cell held as it is, and route again
if {[failures $routed] > 0} {
  puts "ECO1: [failures $routed] violations after routing the edit"
  report_failures
  log_cmd global_route -start_incremental
  foreach name [dict keys $cells_before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  log_cmd repair_design
  log_cmd repair_timing -setup -setup_margin 0 -sequence "size buffer" -verbose
  log_cmd repair_timing -hold -hold_margin 0 -verbose
  foreach name [dict keys $cells_before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }

  # Move the new cells that sizing widened, and fill what a narrower one left free
  foreach inst $added {
    lassign [dict get $spans [$inst getName]] x y width orient
    set new_width [[$inst getMaster] getWidth]
    if {$new_width > $width} {
      fill_gap $x $y $width $orient
      place_in_fill $inst $x $y
    } elseif {$new_width < $width} {
      fill_gap [expr {$x + $new_width}] $y [expr {$width - $new_width}] $orient
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] && [lsearch -exact $added $inst] < 0 && [lsearch -exact $added_fill $name] < 0} {
      lappend added $inst
      lappend touched_nets {*}[lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ? [continue] : [[$iterm getNet] getName]}
      }]
      lassign [$inst getLocation] x y
      place_in_fill $inst $x $y
      puts "ECO1: repair added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  log_cmd check_placement -verbose
  route_changes
  extract repaired
  set after [timing_figures]
}

# Check the layout before writing it
drt::check_drc -output_file $::env(REPORTS_DIR)/eco1_check_drc.rpt -marker_name ECO1_DRC
set violations 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "ECO1_DRC"} {
    incr violations [$category getMarkerCount]
  }
}
set antennas [check_antennas]
if {![design_is_routed]} {
  error "ECO1: the layout has unrouted nets"
}
if {$violations > 0 || $antennas > 0} {
  error "ECO1: $violations router violations and $antennas antenna violations"
}
log_cmd check_placement -verbose

# Compare every release 1.0 cell with its place and master
set removed {}
set moved {}
set resized {}
foreach name [dict keys $cells_before] {
  lassign [dict get $cells_before $name] master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed "$name $master"
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name $master -> [[$inst getMaster] getName]"
  }
}
set removed_logic [lmap entry $removed {
  expr {[lsearch -exact $fill_masters [lindex $entry 1]] >= 0 ? [continue] : $entry}
}]

# Print the change
foreach inst $added {
  puts [format "ECO1: added   %-28s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach entry $resized {
  puts "ECO1: resized $entry"
}
foreach name $touched_nets {
  puts "ECO1: routed  $name"
}
puts "ECO1: [llength $added] logic cells added, [llength $added_fill] fill cells added,\
  [llength $removed_fill] fill cells removed to make room"
puts "ECO1: [llength $resized] cells resized, [llength $moved] moved, [llength $removed_logic] logic cells removed"
puts "ECO1: [llength $touched_nets] nets routed again"
if {[llength $moved] > 0 || [llength $removed_logic] > 0} {
  error "ECO1: release 1.0 cells moved ([lrange $moved 0 9]) or removed ([lrange $removed_logic 0 9])"
}
set report [open $::env(REPORTS_DIR)/eco1_changes.txt w]
puts $report "# cells added, fill removed and fill added by ECO 1"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed_fill {
  puts $report "removed_fill [join $entry]"
}
foreach name $added_fill {
  puts $report "added_fill $name"
}
close $report

# Print the timing before and after, extracted from the routed layouts
puts "ECO1: figures of release 1.0, after routing the edit, and final"
foreach key [dict keys $before] {
  puts [format "ECO1:   %-24s %12s %12s %12s" $key [dict get $before $key] [dict get $routed $key] [dict get $after $key]]
}
if {[failures $after] > 0} {
  report_failures
  error "ECO1: [failures $after] violations remain after routing"
}

# Write the scan chains with the new flops after filter_en
set chains_in [open $::env(ECO1_CHAINS_IN)]
set chains_out [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set shift 0
set inserted 0
while {[gets $chains_in line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+) (true|inverted)$} $line -> chain position flop polarity]} {
    error "ECO1: chain line '$line' cannot be read"
  }
  if {$shift && $chain != $shift_chain} {
    set shift 0
  }
  puts $chains_out "$chain [expr {$position + $shift}] $flop $polarity"
  if {[string map {\\ ""} $flop] eq [$ctrl_register getName]} {
    set first [expr {$polarity eq "inverted" ? "true" : "inverted"}]
    puts $chains_out "$chain [expr {$position + 1}] [string map {\[ \\\[ \] \\\]} [$stream_off getName]] $first"
    puts $chains_out "$chain [expr {$position + 2}] [string map {\[ \\\[ \] \\\]} [$cache_off getName]] $polarity"
    set shift 2
    set shift_chain $chain
    incr inserted
  }
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  error "ECO1: filter_en found $inserted times in $::env(ECO1_CHAINS_IN)"
}
puts "ECO1: scan chains written with both flops after [$ctrl_register getName]"

write_db $output
puts "ECO1: wrote $output"
puts "ECO1: took [expr {[clock seconds] - $started}] s"
