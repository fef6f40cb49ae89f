# Used and free spares of a metal-only change

# Split a line of the change list into its fields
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

# Join fields into a line, quoting those that hold a comma or a quote
proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

foreach name {HANDOFF_ODB SPARE_CHANGE_LIST HANDOFF_SPARES_USED HANDOFF_SPARES_FREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the change's list
# A line that does not parse or names no spare of the layout stops the view.
if {![file isfile $::env(SPARE_CHANGE_LIST)]} {
  puts "ERROR: no change list at $::env(SPARE_CHANGE_LIST)"
  exit 1
}
set file [open $::env(SPARE_CHANGE_LIST)]
set lines [split [read $file] "\n"]
close $file
set listed [dict create]
set header ""
set number 0
set errors 0
foreach line $lines {
  incr number
  set line [string trimright $line "\r"]
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$line ne "instance,kind,group,function,connections"} {
      puts "ERROR: line $number of $::env(SPARE_CHANGE_LIST) is not the list's header"
      incr errors
    }
    continue
  }
  if {[catch {csv_fields $line} fields] || [llength $fields] != 5} {
    puts "ERROR: line $number of $::env(SPARE_CHANGE_LIST) is not parsed: $line"
    incr errors
    continue
  }
  lassign $fields name kind group function connections
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(g[0-9]+)_([a-z0-9]+)(?:_[0-9]+)?$} $name -> found_group found_kind]
      || $found_group ne $group || $found_kind ne $kind || $kind in {tiehi tielo}} {
    puts "ERROR: line $number of $::env(SPARE_CHANGE_LIST) names $name as $kind in $group, which is no such spare here"
    incr errors
    continue
  }
  if {[dict exists $listed $name]} {
    puts "ERROR: line $number of $::env(SPARE_CHANGE_LIST) lists $name again"
    incr errors
    continue
  }
  set pins [dict create]
  foreach connection [regexp -all -inline {\S+} $connections] {
    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $connection -> pin net] || [$inst findITerm $pin] eq "NULL"} {
      puts "ERROR: line $number of $::env(SPARE_CHANGE_LIST) has connection '$connection', not a pin of $name"
      incr errors
      continue
    }
    dict set pins $pin $net
  }
  dict set listed $name [list $function $pins]
}
if {$header eq ""} {
  puts "ERROR: $::env(SPARE_CHANGE_LIST) has no header line"
  incr errors
}
if {$errors} {
  puts "ERROR: $errors lines of $::env(SPARE_CHANGE_LIST) refused"
  exit 1
}

# Write one line a used spare, in the list's order, with its pins as the layout connects them
set out [open $::env(HANDOFF_SPARES_USED) w]
puts $out "instance,kind,cell,group,x_um,y_um,orientation,function,connections"
set differing 0
dict for {name entry} $listed {
  lassign $entry function pins
  set inst [$block findInst $name]
  regexp {^spare_(g[0-9]+)_([a-z0-9]+)} $name -> group kind
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
    lappend found "$pin=$actual"
    if {![dict exists $pins $pin] || [dict get $pins $pin] ne $actual} {
      incr differing
    }
  }
  set box [$inst getBBox]
  puts $out [csv_line [list $name $kind [[$inst getMaster] getName] $group \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] $function [join [lsort $found] " "]]]
}
close $out
puts "Spares used: [dict size $listed] spares listed in $::env(HANDOFF_SPARES_USED),\
  $differing pins on a net other than the list's"

# Count the spares of each group and kind, used and free
# The ties are not spares and are left out.
set counts [dict create]
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)(?:_[0-9]+)?$} $name -> group kind] || $kind in {tiehi tielo}} {
    continue
  }
  dict set cells $kind [[$inst getMaster] getName]
  set state [expr {[dict exists $listed $name] ? "used" : "free"}]
  dict update counts "$group $kind" entry {
    dict incr entry $state
  }
}
if {![dict size $counts]} {
  puts "ERROR: no spare cells in $::env(HANDOFF_ODB)"
  exit 1
}
set out [open $::env(HANDOFF_SPARES_FREE) w]
puts $out "group,kind,cell,used,free"
set used_total 0
set free_total 0
foreach key [lsort [dict keys $counts]] {
  lassign $key group kind
  set entry [dict get $counts $key]
  set used [expr {[dict exists $entry used] ? [dict get $entry used] : 0}]
  set free [expr {[dict exists $entry free] ? [dict get $entry free] : 0}]
  incr used_total $used
  incr free_total $free
  puts $out [csv_line [list $group $kind [dict get $cells $kind] $used $free]]
}
close $out
puts "Spares free: $free_total free and $used_total used, by group and kind in $::env(HANDOFF_SPARES_FREE)"
