# Floorplan and scan check of the placed design

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the flow's settings
if {![info exists ::env(LAYOUT_CONFIG)] || ![file exists $::env(LAYOUT_CONFIG)]} {
  puts "ERROR: no flow settings to read; set LAYOUT_CONFIG to the flow's config.mk"
  exit 1
}
set settings [dict create]
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return ""
}

# Read the outline that the layout must have
# The base's 2:1 outline of at least 178 x 89 um with two bump rows holds unless a derivative names its own.
proc outline {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set die_aspect [outline FLOORPLAN_DIE_ASPECT 2.0]
set core_aspect [outline FLOORPLAN_CORE_ASPECT 0.5]
set min_die [outline FLOORPLAN_MIN_DIE "178 89"]
set max_die_area [outline FLOORPLAN_MAX_DIE_AREA ""]
set bump_rows [outline FLOORPLAN_BUMP_ROWS "25 75"]
if {![string is double -strict $die_aspect] || ![string is double -strict $core_aspect] || [llength $min_die] != 2
    || ($max_die_area ne "" && ![string is double -strict $max_die_area]) || ![llength $bump_rows]} {
  puts "ERROR: outline settings not understood: aspect '$die_aspect', core '$core_aspect', minimum '$min_die',\
    area '$max_die_area', bump rows '$bump_rows'"
  exit 1
}

puts "Settings"
check {[setting CORE_UTILIZATION] == 54} "utilization target is 54% ([setting CORE_UTILIZATION])"
if {$core_aspect == 0.5} {
  check {[setting CORE_ASPECT_RATIO] == 0.5} "core is 2:1 ([setting CORE_ASPECT_RATIO])"
} else {
  check {[setting CORE_ASPECT_RATIO] == $core_aspect} "core aspect ratio is $core_aspect ([setting CORE_ASPECT_RATIO])"
}
check {[setting MIN_ROUTING_LAYER] in {M1 M2} && [setting MAX_ROUTING_LAYER] eq "M7"} \
  "signals route within M1 to M7 ([setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER])"
check {"DFFHQx4*" in [setting DONT_USE_CELLS]} "DFFHQx4 is kept out"

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline against the bumps
puts "Outline"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign $min_die min_width min_height
check {$die_width >= $min_width && $die_height >= $min_height} \
  [format "die %.3f x %.3f um is at least %g x %g um" $die_width $die_height $min_width $min_height]
if {$die_aspect == 2.0} {
  check {abs($die_width / $die_height - 2.0) < 0.01} "die is 2:1 with its long edge north"
} else {
  check {abs($die_width / $die_height / $die_aspect - 1.0) <= 0.01} \
    [format "die is %g:1 within 1%% with its long edge north (%.4f)" $die_aspect [expr {$die_width / $die_height}]]
}
if {$max_die_area ne ""} {
  check {$die_width * $die_height <= $max_die_area} \
    [format "die area %.1f um2 is at most %g um2" [expr {$die_width * $die_height}] $max_die_area]
}
foreach x {25 75 125 175} {
  foreach y $bump_rows {
    check {$x > [um [$die xMin]] && $x < [um [$die xMax]] && $y > [um [$die yMin]] && $y < [um [$die yMax]]} \
      "bump at ($x, $y) um lies on the die"
  }
}

# Sum cells, taps and macros over the core, without fill and decap
puts "Utilization"
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) eq "final"} {
  puts [format "  utilization %.1f%% of the final layout is reported only; the target is judged on the placed design" \
    $utilization]
} else {
  check {abs($utilization - 54.0) <= 2.0} [format "utilization %.1f%% is within 2 points of 54%%" $utilization]
}
set placed [expr {$unplaced == 0}]
puts [expr {$placed ? "  every instance is placed" : "  $unplaced instances are not placed yet"}]

# Check the macro pairs
puts "Macros"
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue; set inst }]
check {[llength $macros] == 8} "eight macros ([llength $macros])"
set pairs [dict create]
foreach inst $macros {
  set name [$inst getName]
  regexp {([0-9]+)} $name -> port
  set copy [expr {[string match -nocase *fill* $name] ? "fill" : "snoop"}]
  dict set pairs $port $copy $inst
  set box [$inst getBBox]
  check {[$box yMin] == [$core yMin]} "$name is flush with the core's south edge"
  check {[$inst getHalo] ne "NULL"} "$name has a halo"

  # Find the side its pins are on
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins_x [um [lindex [$iterm getAvgXY] 1]]
    }
  }
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set pairs $port ${copy}_side [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] > $centre ? "east" : "west"}]
}

# Find each snoop channel's pins
set north {}
for {set p 0} {$p < 4} {incr p} {
  lappend north snp${p}_valid snp${p}_addr snp${p}_opcode snp${p}_rid snp${p}_credit rsp${p}_valid rsp${p}_rid rsp${p}_forwarded
}
lappend north fwd_valid fwd_addr fwd_opcode fwd_rid fwd_ready fill_valid fill_addr fill_set fill_way cfg_valid cfg_rid cfg_data
set south {clk rst_n scan_en test_mode scan_in scan_out}
proc bits {group} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      return [list $bterm]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $group]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend found [list $index $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
for {set p 0} {$p < 4} {incr p} {
  set xs {}
  foreach group [lrange $north [expr {8 * $p}] [expr {8 * $p + 7}]] {
    foreach bterm [bits $group] {
      lappend xs [pin_x $bterm]
    }
  }
  if {![dict exists $pairs $p snoop] || ![dict exists $pairs $p fill]} {
    check 0 "port $p has a snoop copy and a fill copy"
    continue
  }
  set snoop [[dict get $pairs $p snoop] getBBox]
  set fill [[dict get $pairs $p fill] getBBox]
  set channel [um [expr {[$fill xMin] - [$snoop xMax]}]]
  check {$channel >= 6.0} [format "port %d copies face each other across a %.2f um channel" $p $channel]
  check {[dict get $pairs $p snoop_side] eq "east" && [dict get $pairs $p fill_side] eq "west"} \
    "port $p snoop copy has its pins east, fill copy west"
  set pair_centre [um [expr {([$snoop xMin] + [$fill xMax]) / 2}]]
  set pins_centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  check {abs($pair_centre - $pins_centre) < 3.0} [format "port %d pair centre %.1f um lies under its pins' centre %.1f um" \
    $p $pair_centre $pins_centre]
}
set blockages [llength [$block getBlockages]]
check {$blockages >= 3} "keep-outs between the backs of the pairs ($blockages)"

# Check the pin sides and order
puts "Pins"
foreach {side groups edge} [list north $north [$die yMax] south $south [$die yMin]] {
  set last -1.0
  set count 0
  set in_order 1
  set on_side 1
  foreach group $groups {
    set bterms [bits $group]
    if {![llength $bterms]} {
      check 0 "port $group exists"
    }
    foreach bterm $bterms {
      set bpin [lindex [$bterm getBPins] 0]
      if {$bpin eq "" || ![llength [$bpin getBoxes]]} {
        set on_side 0
        continue
      }
      set box [lindex [$bpin getBoxes] 0]
      if {[$box yMax] != $edge && [$box yMin] != $edge} {
        set on_side 0
      }
      set x [pin_x $bterm]
      if {$x <= $last} {
        set in_order 0
      }
      set last $x
      incr count
    }
  }
  check {$on_side} "$count $side pins lie on the $side edge"
  check {$in_order} "$side pins run west to east in the written order"
}
set signal_pins [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]
check {[llength $signal_pins] == 409} "409 signal pins in all ([llength $signal_pins])"

# Check the scan flops and chains
puts "Scan"
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
check {$plain == 0 && [llength $flops] > 0} "every flop is a scan flop ([llength $flops] scan, $plain plain)"
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$placed || $stitched} {
  # Follow each chain from scan_in through SI and QN to scan_out
  set reset [[$block findBTerm rst_n] getNet]
  set covered 0
  # Return the SI pin or scan output that a net reaches through buffers and inverters
  # A flop's QN also reaches functional outputs through buffers, so only scan outputs end a chain.
  proc next_stage {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set further {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
          }
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend further [[$inst findITerm Y] getNet]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return $bterm
          }
        }
      }
      set nets $further
    }
    return ""
  }

  for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set previous ""
    set end ""
    while {$end eq ""} {
      set stage [next_stage $net]
      if {$stage eq ""} {
        set end "nothing"
      } elseif {[string match *dbBTerm* $stage]} {
        set end [$stage getName]
      } else {
        set previous [$stage getInst]
        set net [[$previous findITerm QN] getNet]
        incr length
      }
    }
    set covered [expr {$covered + $length}]
    check {$end eq "scan_out\[$k\]" && $length > 0} "chain $k runs $length flops from scan_in\[$k\] to $end"

    # Refuse a chain whose last flop samples rst_n
    if {$previous ne ""} {
      set source [[$previous findITerm D] getNet]
      for {set depth 0} {$depth < 3 && $source ne "NULL"} {incr depth} {
        set driver [lindex [lmap iterm [$source getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set source [[[$driver getInst] findITerm A] getNet]
      }
      check {$source ne $reset} "chain $k does not end on the reset synchroniser's first stage"
    }
  }
  check {$covered == [llength $flops]} "the chains hold every scan flop ($covered of [llength $flops])"
} else {
  puts "  chains are not stitched before placement"
}

if {$failures} {
  puts "FAILED: $failures checks"
  exit 1
}
puts "PASSED"
exit 0
