# Spare-cell check of the spare base

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Name a file by its path in the repository
# The build folder is a link out of the checkout, so a file is also looked up under the link's target.
set repository [file dirname [file dirname [file normalize [info script]]]]
set build_target [file dirname [file normalize [file join $repository build entry]]]
proc shown {path} {
  set absolute [file join [pwd] $path]
  foreach {base name} [list $::repository "" $::build_target build/] {
    foreach candidate [list $absolute [file normalize $absolute]] {
      if {[string first $base/ $candidate] == 0} {
        return $name[string range $candidate [string length $base/] end]
      }
    }
  }
  return $path
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Split a line of the change list into its fields
# A field may be quoted, so that a function text can hold a comma.
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set k 0} {$k < $length} {incr k} {
    set char [string index $line $k]
    if {$quoted} {
      if {$char ne "\""} {
        append field $char
      } elseif {[string index $line [expr {$k + 1}]] eq "\""} {
        append field "\""
        incr k
      } else {
        set quoted 0
      }
    } elseif {$char eq "\"" && $field eq ""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    error "a quote is not closed"
  }
  lappend fields $field
  return $fields
}

# Return the drivers of a net: output pins and input ports
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Return the loads of a net: input pins and output ports
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Return the loads that a net reaches through buffers and inverters
proc leaf_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach load [loads $net] {
        if {[string match *dbITerm* $load] && [is_buffer [$load getInst]]} {
          set output [[buffer_output [$load getInst]] getNet]
          if {$output ne "NULL"} {
            lappend further $output
            continue
          }
        }
        lappend found $load
      }
    }
    set nets $further
  }
  return $found
}

# Return the SI pin or scan output that a net reaches through buffers and inverters
# A flop's QN can also reach functional outputs through buffers, so only scan outputs end a chain.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[is_buffer [$iterm getInst]]} {
          set output [[buffer_output [$iterm getInst]] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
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

# Group mix
# Each entry is a kind, its cell and its count in every group.
set mix {
  sdfh  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  and4  AND4x1_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}
set worst_reach_limit 26.0
set percentile_reach_limit 19.0

# Return the cells of the mix in one group: by name, the group, kind and cell
proc mix_names {group} {
  set prefix [format "spare_g%02d" $group]
  set names [dict create]
  foreach {kind cell count} $::mix {
    for {set k 0} {$k < $count} {incr k} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$k" : "${prefix}_$kind"}]
      dict set names $name [list $group $kind $cell]
    }
  }
  return $names
}

if {[catch {
  puts "Inputs"
  if {![info exists ::env(SPARE_DB)] || $::env(SPARE_DB) eq ""} {
    error "SPARE_DB is not set; set it to the layout database"
  }
  if {![file isfile $::env(SPARE_DB)]} {
    error "no database at [shown $::env(SPARE_DB)]"
  }
  set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : ""}]
  if {$stage ni {placed final}} {
    error "SPARE_STAGE is '$stage', not placed or final"
  }
  set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
  if {$spare_list eq ""} {
    error "SPARE_LIST is not set; set it to the layout's hand-off spare list"
  }
  if {![file isfile $spare_list] || ![file readable $spare_list]} {
    error "no readable spare list at [shown $spare_list]"
  }
  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "[shown $::env(SPARE_DB)] holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "  read [shown $::env(SPARE_DB)] at stage $stage"

  # Read the group count from the hand-off spare list
  # Any fault in the list stops the check, because the group count it gives can't be trusted.
  set list_header instance,kind,cell,group,x_um,y_um,orientation,tie_nets
  set file [open $spare_list]
  set lines [split [read $file] "\n"]
  close $file
  set before $failures
  set header ""
  set number 0
  set list_rows [dict create]
  foreach line $lines {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq ""} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$line ne $list_header} {
        fail "spare list line $number is '$line', not the header $list_header"
      }
      continue
    }
    if {[catch {csv_fields $line} fields]} {
      fail "spare list line $number is not parsed: $fields"
      continue
    }
    if {[llength $fields] != 8} {
      fail "spare list line $number has [llength $fields] fields, not 8: $line"
      continue
    }
    lassign $fields name kind cell group x y orientation ties
    if {![regexp {^g([0-9]+)$} $group -> digits] || [scan $digits %d index] != 1 || $group ne [format g%02d $index]} {
      fail "spare list line $number has group '$group', not gNN"
      continue
    }
    set names [mix_names $index]
    if {![dict exists $names $name]} {
      fail "spare list line $number names $name, which is not a spare of the mix in group $group"
      continue
    }
    if {[list $kind $cell] ne [lrange [dict get $names $name] 1 2]} {
      fail "spare list line $number lists $name as $kind $cell, not [join [lrange [dict get $names $name] 1 2] { }]"
      continue
    }
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      fail "spare list line $number places $name at '$x' '$y', not at two numbers"
      continue
    }
    if {$orientation ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
      fail "spare list line $number gives $name the orientation '$orientation'"
      continue
    }
    set bad_ties [lsearch -all -inline -not -regexp [regexp -all -inline {\S+} $ties] {^[A-Za-z0-9_]+=[A-Za-z0-9_]+$}]
    if {[llength $bad_ties]} {
      fail "spare list line $number: tie net entry '[lindex $bad_ties 0]' of $name is not PIN=NET"
      continue
    }
    if {[dict exists $list_rows $name]} {
      fail "spare list line $number lists $name again"
      continue
    }
    dict set list_rows $name $index
  }
  if {$header eq ""} {
    fail "spare list [shown $spare_list] has no header line"
  }
  set list_groups [lsort -integer -unique [dict values $list_rows]]
  if {![llength $list_groups]} {
    fail "spare list [shown $spare_list] names no spare"
  } else {
    set last [lindex $list_groups end]
    for {set group 0} {$group < $last} {incr group} {
      if {$group ni $list_groups} {
        fail [format "spare list has no group g%02d below g%02d" $group $last]
      }
    }
  }
  foreach group $list_groups {
    foreach name [dict keys [mix_names $group]] {
      if {![dict exists $list_rows $name]} {
        fail [format "spare list group g%02d lacks %s" $group $name]
      }
    }
  }
  if {$failures > $before} {
    error "the spare list [shown $spare_list] is not valid, so the group count is not known"
  }
  set group_count [llength $list_groups]
  puts [format "  read spare list %s: %d groups, g00 to g%02d, each with the mix" [shown $spare_list] $group_count \
    [expr {$group_count - 1}]]

  # Name every cell of the mix
  set expected [dict create]
  for {set group 0} {$group < $group_count} {incr group} {
    set expected [dict merge $expected [mix_names $group]]
  }

  # Read the change's list of used spares
  # Without a list every spare must be unused, as in the base.
  set listed [dict create]
  set change_list [expr {[info exists ::env(SPARE_CHANGE_LIST)] ? $::env(SPARE_CHANGE_LIST) : ""}]
  if {$change_list ne ""} {
    if {![file isfile $change_list]} {
      error "no change list at [shown $change_list]"
    }
    set file [open $change_list]
    set lines [split [read $file] "\n"]
    close $file
    set header ""
    set number 0
    foreach line $lines {
      incr number
      set line [string trimright $line "\r"]
      if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
      }
      if {$header eq ""} {
        set header $line
        if {$line ne "instance,kind,group,function,connections"} {
          fail "change list line $number is '$line', not the header instance,kind,group,function,connections"
        }
        continue
      }
      if {[catch {csv_fields $line} fields]} {
        fail "change list line $number is not parsed: $fields"
        continue
      }
      if {[llength $fields] != 5} {
        fail "change list line $number has [llength $fields] fields, not 5: $line"
        continue
      }
      lassign $fields name kind group function connections
      if {![dict exists $expected $name]} {
        fail "change list line $number names $name, which is not a spare of the mix"
        continue
      }
      lassign [dict get $expected $name] owner expected_kind
      set expected_group [format g%02d $owner]
      if {$expected_kind in {tiehi tielo}} {
        fail "change list line $number names $name, a tie cell, which a change does not take"
        continue
      }
      if {$kind ne $expected_kind || $group ne $expected_group} {
        fail "change list line $number lists $name as $kind in $group, not $expected_kind in $expected_group"
        continue
      }
      if {[dict exists $listed $name]} {
        fail "change list line $number lists $name again"
        continue
      }
      set pins [dict create]
      set parsed 1
      foreach connection [regexp -all -inline {\S+} $connections] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $connection -> pin net]} {
          fail "change list line $number: connection '$connection' of $name is not PIN=NET"
          set parsed 0
        } elseif {[dict exists $pins $pin]} {
          fail "change list line $number: pin $pin of $name is listed twice"
          set parsed 0
        } else {
          dict set pins $pin $net
        }
      }
      if {![dict size $pins]} {
        fail "change list line $number: $name has no connections"
        set parsed 0
      }
      if {$parsed} {
        dict set listed $name [dict create line $number function $function pins $pins]
      }
    }
    if {$header eq ""} {
      fail "change list [shown $change_list] has no header line"
    }
    puts "  read change list [shown $change_list]: [dict size $listed] spares listed as used"
  }

  # Find the spares by name
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend spares $inst
    }
  }
  if {![llength $spares]} {
    error "no instance is named spare_g*"
  }

  puts "Groups"
  set members [dict create]
  set kind_of [dict create]
  set kind_count [dict create]
  set vt_count [dict create L 0 R 0 SL 0]
  set outside {}
  set unlisted [dict create]
  set unplaced 0
  foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr vt_count $vt
    } else {
      dict incr vt_count other
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {![dict exists $expected $name]} {
      if {[regexp {^spare_g([0-9]+)_} $name -> digits] && [scan $digits %d index] == 1 && $index >= $group_count} {
        dict incr unlisted $index
      } else {
        lappend outside $inst
      }
      continue
    }
    lassign [dict get $expected $name] group kind
    dict lappend members $group $inst
    dict set kind_of $name $kind
    dict incr kind_count $kind
  }
  for {set group 0} {$group < $group_count} {incr group} {
    set label [format %02d $group]
    if {![dict exists $members $group]} {
      fail "group $label is missing"
      continue
    }
    set before $failures
    set present [lmap inst [dict get $members $group] { $inst getName }]
    dict for {name entry} $expected {
      lassign $entry owner kind cell
      if {$owner != $group} {
        continue
      }
      if {$name ni $present} {
        fail "$name is missing from group $label"
        continue
      }
      set master [[[$block findInst $name] getMaster] getName]
      if {$master ne $cell} {
        fail "$name is $master, not $cell"
      }
    }
    if {$failures == $before} {
      puts "  ok    group $label holds the mix ([llength $present] cells)"
    }
  }
  foreach group [lsort -integer [dict keys $unlisted]] {
    fail [format "group %02d is in the layout but not in the spare list (%d cells)" $group [dict get $unlisted $group]]
  }
  foreach inst $outside {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not in the mix"
  }
  check {$unplaced == 0} "every spare cell is placed ($unplaced not placed)"

  # Count by kind and threshold voltage
  puts "Kinds"
  set total 0
  foreach {kind cell count} $mix {
    set found [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    check {$found == $count * $group_count} "$kind: $found of [expr {$count * $group_count}] ($cell)"
    incr total $count
  }
  set total [expr {$total * $group_count}]
  check {[llength $spares] == $total} "[llength $spares] spare cells of $total"
  puts "  by threshold voltage: [join [lmap {vt count} $vt_count { list $vt $count }] {, }]"

  # Check each used spare against the change's list
  # A pin may stay on its own group's tie net only where the list names that net, as a deliberate constant.
  if {$change_list ne ""} {
    puts "Used spares"
    dict for {name entry} $listed {
      set number [dict get $entry line]
      set pins [dict get $entry pins]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$name is listed as used (line $number) but is not in the layout"
        continue
      }
      set prefix [format spare_g%02d [lindex [dict get $expected $name] 0]]
      set own_ties [list ${prefix}_tie_lo ${prefix}_tie_hi]
      set before $failures
      set tied {}
      set found {}
      dict for {pin net} $pins {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL"} {
          fail "change list line $number: $name ([[$inst getMaster] getName]) has no pin $pin"
        } elseif {[$mterm getSigType] in {POWER GROUND}} {
          fail "change list line $number: $name pin $pin is a supply pin"
        }
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[regexp {^spare_g[0-9]+_tie_(lo|hi)$} $actual]
            && !([dict exists $pins $pin] && [dict get $pins $pin] eq $actual && $actual in $own_ties)} {
          lappend tied "$pin on $actual"
        }
        if {![dict exists $pins $pin]} {
          fail "$name pin $pin is on [net_name $net] but is not in the change list"
        } elseif {$actual ne [dict get $pins $pin]} {
          fail "$name pin $pin is on [net_name $net], not on net [dict get $pins $pin]"
        } else {
          lappend found "$pin on $actual"
        }
      }
      if {[llength $tied]} {
        fail "$name is listed as used but still tied ([join $tied {, }])"
      }
      if {$failures == $before} {
        puts "  ok    $name: [join $found {, }]"
      }
    }

    # Count the free spares by group and kind
    # The ties are not spares and are left out.
    puts "Free spares"
    set kinds [lmap {kind cell count} $mix { if {$kind in {tiehi tielo}} continue; set kind }]
    puts "  [format %-6s group][join [lmap kind $kinds { format %6s $kind }] {}][format %6s free]"
    set free_by_kind [dict create]
    set free_total 0
    set spare_total 0
    dict for {group cells} $members {
      set free_by_group [dict create]
      foreach inst $cells {
        set kind [dict get $kind_of [$inst getName]]
        if {$kind in {tiehi tielo}} {
          continue
        }
        incr spare_total
        if {![dict exists $listed [$inst getName]]} {
          dict incr free_by_group $kind
          dict incr free_by_kind $kind
          incr free_total
        }
      }
      set counts [lmap kind $kinds { expr {[dict exists $free_by_group $kind] ? [dict get $free_by_group $kind] : 0} }]
      puts "  [format %-6s [format g%02d $group]][join [lmap count $counts { format %6d $count }] {}][format %6d \
        [tcl::mathop::+ {*}$counts]]"
    }
    set counts [lmap kind $kinds { expr {[dict exists $free_by_kind $kind] ? [dict get $free_by_kind $kind] : 0} }]
    puts "  [format %-6s all][join [lmap count $counts { format %6d $count }] {}][format %6d $free_total]"
    puts "  [expr {$spare_total - $free_total}] spares used and $free_total free, of $spare_total"
  }

  # Check each group's tie nets
  puts "Ties"
  dict for {group cells} $members {
    set prefix [format "spare_g%02d" $group]
    set before $failures
    set low [$block findNet ${prefix}_tie_lo]
    set high [$block findNet ${prefix}_tie_hi]
    set loads_in_group 0
    foreach {net tie pin} [list $low ${prefix}_tielo L $high ${prefix}_tiehi H] {
      if {$net eq "NULL"} {
        continue
      }
      set sources [drivers $net]
      if {[llength $sources] != 1 || [term_name [lindex $sources 0]] ne "$tie/$pin"} {
        fail "[$net getName] is driven by [join [lmap term $sources { term_name $term }] {, }], not by $tie/$pin only"
      }
      foreach bterm [$net getBTerms] {
        fail "[$net getName] reaches port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
          fail "[$net getName] reaches [term_name $iterm] outside the group"
        } elseif {[$iterm isInputSignal]} {
          incr loads_in_group
        }
      }
    }
    if {$low eq "NULL"} {
      fail "group [format %02d $group] has no tie net ${prefix}_tie_lo"
    }
    set tie_high [$block findInst ${prefix}_tiehi]
    if {$tie_high ne "NULL"} {
      set net [[$tie_high findITerm H] getNet]
      if {$net ne "NULL" && $net ne $high} {
        fail "${prefix}_tiehi output H is on [net_name $net], not open"
      }
    }

    # Hold the ties while any spare of the group is unused
    set unused 0
    foreach inst $cells {
      if {[dict get $kind_of [$inst getName]] ni {tiehi tielo} && ![dict exists $listed [$inst getName]]} {
        incr unused
      }
    }
    if {$unused} {
      foreach name [list ${prefix}_tielo ${prefix}_tiehi] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
          fail "$name is not dont_touch"
        }
      }
      foreach net [list $low $high] {
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          fail "net [$net getName] is not dont_touch"
        }
      }
    }
    if {$failures == $before} {
      if {$unused} {
        puts "  ok    ${prefix}_tie_lo is driven by its TIELO only and has $loads_in_group loads, all in the group;\
          ties are dont_touch"
      } else {
        puts "  ok    ${prefix}_tie_lo is driven by its TIELO only and has $loads_in_group loads, all in the group;\
          every spare is used, so the ties need not be dont_touch"
      }
    }
  }

  # Check the spare gates
  puts "Gates"
  dict for {group cells} $members {
    set prefix [format "spare_g%02d" $group]
    set ties [list [$block findNet ${prefix}_tie_lo] [$block findNet ${prefix}_tie_hi]]
    set before $failures
    set gates 0
    set used 0
    foreach inst $cells {
      set name [$inst getName]
      if {[dict get $kind_of $name] in {sdfh tiehi tielo}} {
        continue
      }
      if {[dict exists $listed $name]} {
        incr used
        continue
      }
      incr gates
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ni $ties} {
            fail "$name input $pin is on [net_name $net], not on its group's tie net"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loaded [loads $net]
          if {[llength $loaded]} {
            fail "$name output $pin is loaded by [join [lmap term $loaded { term_name $term }] {, }] on [net_name $net]"
          }
        }
      }
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
    }
    if {$failures == $before} {
      set used_text [expr {$used ? "; $used used" : ""}]
      puts "  ok    $prefix: $gates gates with every input tied, no output loaded, all dont_touch$used_text"
    }
  }

  # Collect the scan_en tree
  set scan_enable [[$block findBTerm scan_en] getNet]
  set enable_nets [dict create]
  set nets [list $scan_enable]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets $net]} {
      continue
    }
    dict set enable_nets $net 1
    foreach iterm [loads $net] {
      if {[string match *dbITerm* $iterm] && [is_buffer [$iterm getInst]]} {
        lappend nets [[buffer_output [$iterm getInst]] getNet]
      }
    }
  }

  # Follow each chain from scan_in through SI and QN to scan_out
  puts "Chains"
  set chain_of [dict create]
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  check {$chain_count > 0} "$chain_count scan chains"
  for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set spare_flops 0
    set previous ""
    set end ""
    while {$end eq ""} {
      set hop [expr {$net eq "NULL" ? "" : [next_stage $net]}]
      if {$previous ne ""} {
        dict set chain_of [$previous getName] [list $k [expr {$length - 1}] $hop]
      }
      if {$hop eq ""} {
        set end "nothing"
      } elseif {[string match *dbBTerm* $hop]} {
        set end [$hop getName]
      } else {
        set previous [$hop getInst]
        if {[dict exists $chain_of [$previous getName]]} {
          set end "a loop at [$previous getName]"
          break
        }
        if {[string match spare_g* [$previous getName]]} {
          incr spare_flops
        }
        set net [[$previous findITerm QN] getNet]
        incr length
      }
    }
    check {$end eq "scan_out\[$k\]"} "chain $k runs $length flops ($spare_flops spares) from scan_in\[$k\] to $end"
  }

  # Check the spare flops
  puts "Flops"
  set clock [[$block findBTerm clk] getNet]
  dict for {group cells} $members {
    set prefix [format "spare_g%02d" $group]
    set low [$block findNet ${prefix}_tie_lo]
    set before $failures
    set flops 0
    set used 0
    set levels {}
    foreach inst $cells {
      set name [$inst getName]
      if {[dict get $kind_of $name] ne "sdfh"} {
        continue
      }

      # Judge D and dont_touch on an unused flop only
      # A change moves only D of a used flop and adds loads on QN, so SE, CLK and the chain are judged on both.
      set is_used [dict exists $listed $name]
      if {$is_used} {
        incr used
      } else {
        incr flops
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || $net ne $low} {
          fail "$name D is on [net_name $net], not on ${prefix}_tie_lo"
        }
        if {[$inst isDoNotTouch]} {
          fail "$name is dont_touch, so the clock tree would stop at it"
        }
      }
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || ![dict exists $enable_nets $net]} {
        fail "$name SE is on [net_name $net], which does not come from scan_en through buffers"
      }

      # Judge CLK on the clock port, or as a sink of the clock tree
      set net [[$inst findITerm CLK] getNet]
      if {$stage eq "placed"} {
        if {$net eq "NULL" || $net ne $clock} {
          fail "$name CLK is on [net_name $net], not on the clk port's net"
        }
      } else {
        set depth 0
        set reason ""
        while {$reason eq "" && $net ne $clock} {
          set sources [expr {$net eq "NULL" ? {} : [drivers $net]}]
          if {[llength $sources] != 1 || [string match *dbBTerm* [lindex $sources 0]]} {
            set reason "[net_name $net] has [llength $sources] drivers"
          } elseif {![is_buffer [[lindex $sources 0] getInst]]} {
            set driver [[lindex $sources 0] getInst]
            set reason "[net_name $net] is driven by [$driver getName] ([[$driver getMaster] getName])"
          } elseif {[incr depth] > 32} {
            set reason "the tree is deeper than 32 levels"
          } else {
            set net [[buffer_input [[lindex $sources 0] getInst]] getNet]
          }
        }
        if {$reason ne ""} {
          fail "$name CLK does not reach clk through buffers and inverters: $reason"
        } elseif {$depth == 0} {
          fail "$name CLK is on the clk port's net, not on a clock tree leaf"
        } else {
          lappend levels $depth
        }
      }

      # Judge its place on a chain and the loads of QN
      if {![dict exists $chain_of $name]} {
        fail "$name is on no scan chain"
        continue
      }
      lassign [dict get $chain_of $name] k position next
      set net [[$inst findITerm QN] getNet]
      set reached [expr {$net eq "NULL" ? {} : [leaf_loads $net]}]
      if {$is_used} {
        if {$next eq "" || $next ni $reached} {
          fail "$name QN (chain $k, stage $position) no longer reaches the next stage of its chain"
        }
      } elseif {$next eq "" || [llength $reached] != 1 || [lindex $reached 0] ne $next} {
        fail "$name QN (chain $k, stage $position) reaches [join [lmap term $reached { term_name $term }] {, }],\
          not only the next stage of its chain"
      }
    }
    if {$failures == $before} {
      set clock_text "CLK on clk"
      if {$stage eq "final" && [llength $levels]} {
        set clock_text "CLK on leaves [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] levels below clk"
      }
      set used_text [expr {$used ? "; $used used, with SE, CLK and chain as the others" : ""}]
      puts "  ok    $prefix: $flops flops with D tied, SE on scan_en, $clock_text, on chains, not dont_touch$used_text"
    }
  }

  # Measure each group
  puts "Groups by place"
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set spare_area 0.0
  set centres {}
  dict for {group cells} $members {
    set x0 {}
    set area 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set x [um [expr {($x0 + $x1) / 2.0}]]
    set y [um [expr {($y0 + $y1) / 2.0}]]
    lappend centres [list $x $y]
    set spare_area [expr {$spare_area + $area}]
    puts [format "  group %02d centre (%7.2f, %6.2f) um, %2d cells, %6.3f um2, box %.2f x %.2f um" $group $x $y \
      [llength $cells] $area [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  }
  puts [format "  spares take %.2f um2, %.2f%% of the %.1f um2 core" $spare_area [expr {100.0 * $spare_area / $core_area}] \
    $core_area]

  # Measure the reach from every logic cell to its nearest group
  puts "Reach"
  set reach {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest Inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend reach $nearest
  }
  if {![llength $reach] || ![llength $centres]} {
    error "no logic cells or no groups to measure the reach between"
  }
  set reach [lsort -real $reach]
  set worst [lindex $reach end]
  set percentile [lindex $reach [expr {int(ceil(0.95 * [llength $reach])) - 1}]]
  puts "  [llength $reach] logic cells measured to [llength $centres] group centres, x plus y"
  check {$worst <= $worst_reach_limit} [format "worst reach %.2f um is at most %.1f um" $worst $worst_reach_limit]
  check {$percentile <= $percentile_reach_limit} \
    [format "95th percentile reach %.2f um is at most %.1f um" $percentile $percentile_reach_limit]
} message]} {
  fail "the check stopped: $message"
}

if {$failures} {
  puts "SPARE CHECK FAIL: $failures failures"
  exit 1
}
puts "SPARE CHECK PASS"
exit 0
