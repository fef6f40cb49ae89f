# Timing faults planted in a copy of the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Worst slack at one end, in ps
proc plant_slack {delay corner pin} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pin] {
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
    }
  }
  return $slack
}

# Worst path of a corner over all path groups
proc plant_worst {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Library cell of one corner by name
proc plant_lib_cell {name} {
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# Drive strength from a cell name, such as 0.33 for xp33 and 1.5 for x1p5
proc plant_strength {name} {
  if {![regexp {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $name -> size]} {
    return ""
  }
  return [expr {double([string map {p .} [regsub {^p} $size 0p]])}]
}

# Weakest master of the same function, with the same pins and Vt, or an empty string
proc plant_weakest {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family size _ flavor]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set weakest [$master getName]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {![regexp "^${family}x(p?\[0-9\]+(p\[0-9\]+)?f?)${flavor}\$" [$other getName]]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins || [plant_lib_cell [$other getName]] eq ""} {
        continue
      }
      if {[plant_strength [$other getName]] < [plant_strength $weakest]} {
        set weakest [$other getName]
      }
    }
  }
  if {$weakest eq [$master getName]} {
    return ""
  }
  return $weakest
}

# Signal nets of an instance
proc plant_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set input [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]

# Read the layout, both corners and the constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Extract the routed wires
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_plant.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set touched {}
global_route -start_incremental

# Weaken drivers on the worst setup path until it fails by 20 ps
# The cells that drive the largest loads go first.
set path [plant_worst max slow]
set setup_end [get_full_name [get_property $path endpoint]]
puts "PLANT: worst setup end $setup_end, slack [format %.1f [get_property $path slack]] ps"
set drivers {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [get_property [plant_lib_cell [[$inst getMaster] getName]] is_sequential]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  lappend drivers [list $inst [get_property $net capacitance]]
}
foreach driver [lsort -real -decreasing -index 1 $drivers] {
  set inst [lindex $driver 0]
  set old [[$inst getMaster] getName]
  set new [plant_weakest [$inst getMaster]]
  if {$new eq ""} {
    continue
  }
  replace_cell [$inst getName] $new
  lappend touched {*}[plant_nets $inst]
  set slack [plant_slack max slow $setup_end]
  puts "PLANT: [$inst getName] $old -> $new, setup slack [format %.1f $slack] ps"
  if {$slack < -20} {
    break
  }
}

# Take hold buffers off the worst hold path that has any, until it fails by 5 ps
set hold_end ""
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1] {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_full_name $cell]] && [get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend buffers [get_full_name $cell]
    }
  }
  if {$buffers eq ""} {
    continue
  }
  set hold_end [get_full_name [get_property $path endpoint]]
  puts "PLANT: hold end $hold_end, slack [format %.1f [get_property $path slack]] ps, hold buffers $buffers"
  foreach name $buffers {
    set inst [$block findInst $name]
    lappend touched {*}[plant_nets $inst]
    remove_buffers $name
    set slack [plant_slack min fast $hold_end]
    puts "PLANT: removed $name, hold slack [format %.1f $slack] ps"
    if {$slack < -5} {
      break
    }
  }
  break
}
if {$hold_end eq ""} {
  error "PLANT: no hold buffer on the 20 worst hold paths"
}

# Route the touched nets again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_plant_drc.rpt -verbose 1

# Check that the copy routes clean and that both faults stand on its extracted wires
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_plant_check_drc.rpt -marker_name PLANT_DRC
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "PLANT_DRC" && [$category getMarkerCount] > 0} {
    error "PLANT: [$category getMarkerCount] router violations on the planted copy"
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup_slack [plant_slack max slow $setup_end]
set hold_slack [plant_slack min fast $hold_end]
puts "PLANT: extracted setup slack [format %.1f $setup_slack] ps at $setup_end"
puts "PLANT: extracted hold slack [format %.1f $hold_slack] ps at $hold_end"
if {$setup_slack >= 0 || $hold_slack >= 0} {
  error "PLANT: the faults were not planted"
}
write_db $output
puts "PLANT: wrote $output"
