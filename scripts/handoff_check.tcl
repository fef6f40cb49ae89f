# Hand-off view checks

set view_dir $::env(HANDOFF_DIR)
set modes $::env(HANDOFF_MODES)
set corners $::env(HANDOFF_CORNERS)
set failures 0
set rows {}

# Record one verdict
proc verdict {view file passed note} {
  global failures rows
  if {!$passed} {
    incr failures
  }
  set size [expr {[file exists $file] ? [file size $file] : "missing"}]
  lappend rows [list $view [file tail $file] $size [expr {$passed ? "PASS" : "FAIL"}] $note]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $view [file tail $file]: $note"
}

# Drop the escapes that each format puts into names
proc plain {name} {
  string map {\\ ""} $name
}

# Read the routed layout
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    dict set ports [plain [$port getName]] 1
  }
}
set port_count [dict size $ports]
puts "Layout: die $die_width x $die_height um, $port_count signal ports"

# List the nets that need parasitics
# A net with a single pin has nothing to extract.
set wired {}
set single 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
    continue
  }
  lappend wired [plain [$net getName]]
}
puts "Layout: [llength $wired] nets with two pins or more, $single with one"

# Compare the layout copy byte for byte
set gds $view_dir/orpine_sf.gds
set source_gds $::env(HANDOFF_LAYOUT_GDS)
if {![file exists $gds] || ![file exists $source_gds]} {
  verdict layout $gds 0 "missing view or routed layout"
} else {
  set same [expr {[file size $gds] == [file size $source_gds]}]
  set copy [open $gds rb]
  set original [open $source_gds rb]
  while {$same && ![eof $copy]} {
    set same [expr {[read $copy 1048576] eq [read $original 1048576]}]
  }
  close $copy
  close $original
  verdict layout $gds $same [expr {$same ? "same bytes as the routed layout" : "differs from the routed layout"}]
}

# Check the abstract
set lef $view_dir/orpine_sf.lef
if {![file exists $lef]} {
  verdict abstract $lef 0 "missing"
} else {
  set handle [open $lef r]
  set size {}
  set pin ""
  set in_obs 0
  set lef_ports {}
  set supply {}
  set blocked {}
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$use in {POWER GROUND}} {
        dict lappend supply $pin $layer
      }
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
      if {$use ni {POWER GROUND}} {
        dict set lef_ports [plain $pin] 1
      }
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend blocked $layer
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
  }
  close $handle
  set problems {}
  if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
    lappend problems "size $size is not the die"
  }
  if {[lsort [dict keys $lef_ports]] ne [lsort [dict keys $ports]]} {
    lappend problems "[dict size $lef_ports] signal pins do not match the $port_count ports"
  }
  foreach net {VDD VSS} {
    if {![dict exists $supply $net] || "M9" ni [dict get $supply $net]} {
      lappend problems "no $net pin on M9"
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      lappend problems "$layer not blocked"
    }
  }
  set note "size [join $size { x }] um, [dict size $lef_ports] signal pins, VDD and VSS on M9, blocked [join $blocked { }]"
  verdict abstract $lef [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : $note}]
}

# Check the netlist ports
set netlist $view_dir/orpine_sf.v
if {![file exists $netlist]} {
  verdict netlist $netlist 0 "missing"
} else {
  set handle [open $netlist r]
  set in_top 0
  set verilog_ports {}
  set instances 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+orpine_sf\s*\(} $line]} {
      set in_top 1
    } elseif {$in_top && [regexp {^\s*endmodule} $line]} {
      set in_top 0
    } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> - - high low name]} {
      if {$high eq ""} {
        dict set verilog_ports [plain $name] 1
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set verilog_ports "[plain $name]\[$bit\]" 1
        }
      }
    } elseif {$in_top && [regexp {^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s} $line]} {
      incr instances
    }
  }
  close $handle
  set passed [expr {[lsort [dict keys $verilog_ports]] eq [lsort [dict keys $ports]] && $instances > 0}]
  verdict netlist $netlist $passed "[dict size $verilog_ports] port bits, $instances cells"
}

# Check that every net with two pins has parasitics
set flow_nets ""
if {[file exists $::env(HANDOFF_FLOW_SPEF)]} {
  set handle [open $::env(HANDOFF_FLOW_SPEF) r]
  set flow_nets 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr flow_nets
    }
  }
  close $handle
}

# Read the one SPEF, which serves every corner because the kit's rules extract them alike
set spef $view_dir/orpine_sf.spef
if {![file exists $spef]} {
  verdict parasitics $spef 0 "missing"
} else {
  set handle [open $spef r]
  set names {}
  set extracted {}
  set design ""
  set in_map 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      set in_map 0
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set extracted [plain $net] 1
    } elseif {$in_map && [string match {\*PORTS*} $line]} {
      set in_map 0
    }
  }
  close $handle
  set missing {}
  foreach net $wired {
    if {![dict exists $extracted $net]} {
      lappend missing $net
    }
  }
  set note "[dict size $extracted] nets"
  if {$flow_nets ne ""} {
    append note ", the flow's extraction has $flow_nets"
  }
  if {[llength $missing]} {
    set note "[llength $missing] nets without parasitics, such as [lrange $missing 0 2]"
  }
  verdict parasitics $spef [expr {$design eq "orpine_sf" && ![llength $missing]}] $note
}

# Check each mode's clock and test controls
# The mesh period is 1000 ps unless HANDOFF_PERIOD gives a grade's.
set mesh_period [format %.4f [expr {[info exists ::env(HANDOFF_PERIOD)] ? $::env(HANDOFF_PERIOD) : 1000}]]
set expected [dict create \
  func    [list period $mesh_period scan_en 0 test_mode 0] \
  shift   {period 10000.0000 scan_en 1 test_mode 1} \
  capture [list period $mesh_period scan_en 0 test_mode 1]]
foreach mode $modes {
  set sdc $view_dir/orpine_sf_$mode.sdc
  if {![file exists $sdc] || ![dict exists $expected $mode]} {
    verdict constraints $sdc 0 "missing, or an unknown mode"
    continue
  }
  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  set found {period none scan_en free test_mode free}
  if {[regexp {create_clock -name clk -period (\S+)} $text -> period]} {
    dict set found period $period
  }
  foreach port {scan_en test_mode} {
    if {[regexp "set_case_analysis (\\d) \\\[get_ports \\{$port\\}\\\]" $text -> value]} {
      dict set found $port $value
    }
  }
  set inputs [regexp -all -line {^set_input_delay } $text]
  set outputs [regexp -all -line {^set_output_delay } $text]
  set passed [expr {$found eq [dict get $expected $mode] && $inputs > 0 && $outputs > 0}]
  verdict constraints $sdc $passed "clock [dict get $found period] ps, scan_en [dict get $found scan_en],\
    test_mode [dict get $found test_mode], $inputs input and $outputs output delays"
}

# Read the timing views
# Groups with an sdf_cond hold the early times, the others the late ones.
set clock_to_output {}
foreach corner $corners {
  set liberty $view_dir/orpine_sf_$corner.lib
  if {![file exists $liberty]} {
    verdict timing $liberty 0 "missing"
    continue
  }
  set handle [open $liberty r]
  set cell ""
  set pin ""
  set lib_ports {}
  set arcs 0
  set checks 0
  set side ""
  set wanted 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      dict set lib_ports [plain $pin] 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      incr arcs
      set related ""
      set type ""
      set side late
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {[string match setup_* $type] || [string match hold_* $type]} {
        incr checks
      }
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set side early
    } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
      set wanted [expr {$related eq "clk" && $type eq "rising_edge"}]
    } elseif {$wanted && [regexp {^\s*values\s*\(\s*"([-0-9.eE]+)} $line -> value]} {
      dict set clock_to_output $corner $side $pin $value
      set wanted 0
    }
  }
  close $handle
  set outputs [expr {[dict exists $clock_to_output $corner late] ? [dict size [dict get $clock_to_output $corner late]] : 0}]
  set passed [expr {$cell eq "orpine_sf" && [lsort [dict keys $lib_ports]] eq [lsort [dict keys $ports]] && $outputs > 0 \
    && $checks > 0}]
  set note "cell $cell, [dict size $lib_ports] pins, $arcs arcs, $checks setup and hold checks, $outputs outputs from clk"
  if {$outputs} {
    set worst [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output $corner late]]]
    append note ", clock to output up to $worst ps"
  }
  verdict timing $liberty $passed $note
}

# Compare clock to output across corners, late and early
foreach side {late early} {
  set slower {}
  set compared 0
  foreach {fast slow} {fast typical typical slow fast slow} {
    if {![dict exists $clock_to_output $fast $side] || ![dict exists $clock_to_output $slow $side]} {
      lappend slower "no $fast or $slow arcs"
      continue
    }
    dict for {pin value} [dict get $clock_to_output $fast $side] {
      if {![dict exists $clock_to_output $slow $side $pin]} {
        lappend slower "$pin missing at $slow"
      } elseif {$value >= [dict get $clock_to_output $slow $side $pin]} {
        lappend slower "$pin $fast $value ps, $slow [dict get $clock_to_output $slow $side $pin] ps"
      }
      incr compared
    }
  }
  set figures [lmap corner $corners {
    expr {[dict exists $clock_to_output $corner $side] ?
      "$corner [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output $corner $side]]]" : "$corner none"}
  }]
  set note "$side clock to output, largest: [join $figures {, }] ps"
  if {[llength $slower]} {
    set note "[llength $slower] $side arcs out of corner order, such as [lindex $slower 0]"
  }
  verdict corners $view_dir/orpine_sf_fast.lib [expr {$compared > 0 && ![llength $slower]}] $note
}

# Check the pin order against the layout's ports
set pins $view_dir/orpine_sf_pins.csv
if {![file exists $pins]} {
  verdict "pin order" $pins 0 "missing"
} else {
  set handle [open $pins r]
  set title [gets $handle]
  set header [gets $handle]
  set listed {}
  set edges {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] edge position name
    dict set listed $name 1
    dict incr edges $edge
  }
  close $handle
  set passed [expr {[string match "# Pin order of orpine_sf, written by *" $title] \
    && $header eq "edge,position,pin,direction,layer,x_um,y_um" && [lsort [dict keys $listed]] eq [lsort [dict keys $ports]]}]
  verdict "pin order" $pins $passed "[dict size $listed] pins, [join [lmap {edge count} $edges {string cat $count " " $edge}] {, }]"
}

# Check that each committed view names its generator on its first line
set titled [list abstract orpine_sf.lef "# Abstract of orpine_sf, written by *"]
foreach mode $modes {
  lappend titled constraints orpine_sf_$mode.sdc "# Constraints of orpine_sf in the $mode mode, written by *"
}
foreach {view file pattern} $titled {
  set title ""
  if {[file exists $view_dir/$file]} {
    set handle [open $view_dir/$file r]
    set title [gets $handle]
    close $handle
  }
  verdict title $view_dir/$file [string match $pattern $title] "first line: $title"
}

# Check that the IR map has both rails
set ir_map $view_dir/ir_map
set drawn {}
foreach file {drop.txt regions.csv VDD.png VSS.png} {
  if {[file exists $ir_map/$file]} {
    lappend drawn $file
  }
}
set worst {}
if {[file exists $ir_map/drop.txt]} {
  set handle [open $ir_map/drop.txt r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(VDD|VSS): worst (\S+ mV \(\S+\))} $line -> rail figure]} {
      lappend worst "$rail $figure"
    }
  }
  close $handle
}
verdict "IR map" $ir_map/drop.txt [expr {[llength $drawn] == 4 && [llength $worst] == 2}] \
  "[join $drawn { }]; worst at 1.25 times peak: [join $worst {, }]"

# Summarise
puts ""
puts [format "| %-11s | %-24s | %10s | %-4s | %s" View File Bytes Pass Note]
foreach row $rows {
  puts [format "| %-11s | %-24s | %10s | %-4s | %s" {*}$row]
}
if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures of [llength $rows] checks failed"
  exit 1
}
puts "HANDOFF CHECK PASS: [llength $rows] checks"
