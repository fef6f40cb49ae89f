# Clock-gate scan enable check

set failures 0
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Read the layout
if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
  puts "GATE ENABLE CHECK FAIL: no kit to read; set FLOW_HOME to the flow's home"
  exit 1
}
set scan_port scan_en
if {[info exists ::env(GATE_CHECK_PORT)] && $::env(GATE_CHECK_PORT) ne ""} {
  set scan_port $::env(GATE_CHECK_PORT)
}
if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
  puts "GATE ENABLE CHECK FAIL: no layout to read; set LAYOUT_DEF to an existing DEF"
  exit 1
}
puts "Reading $::env(LAYOUT_DEF)"
if {[catch {source [file join [file dirname [info script]] read_layout.tcl]} message]} {
  puts "GATE ENABLE CHECK FAIL: the layout was not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "GATE ENABLE CHECK FAIL: the layout holds no block"
  exit 1
}

# Find the scan enable port
set port [$block findBTerm $scan_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "GATE ENABLE CHECK FAIL: no port $scan_port with a net"
  exit 1
}
set scan_net [$port getNet]
puts "Scan enable: port $scan_port, net [$scan_net getName]"

# Trace a net back to the scan enable port through buffers and inverters
# Returns {ok inverters buffers} or {fail reason}. Results are kept per SE net, which many gates share.
proc trace {net} {
  set inverters 0
  set buffers 0
  set seen {}
  while {1} {
    set name [plain $net]
    if {[dict exists $::traced $name]} {
      set result [dict get $::traced $name]
      if {[lindex $result 0] ne "ok"} {
        return $result
      }
      return [list ok [expr {$inverters + [lindex $result 1]}] [expr {$buffers + [lindex $result 2]}]]
    }
    if {$name in $seen} {
      return [list fail "the path back from it loops at net $name"]
    }
    lappend seen $name
    if {[$net getSigType] in {POWER GROUND}} {
      return [list fail "it reaches the supply net $name, a constant"]
    }
    if {$net eq $::scan_net} {
      return [list ok $inverters $buffers]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend ports [$bterm getName]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $ports]} {
      return [list fail "it reaches the port [join $ports {, }] on net $name, not $::scan_port"]
    }
    if {[llength $drivers] == 0} {
      return [list fail "net $name has no driver"]
    }
    if {[llength $drivers] > 1} {
      return [list fail "net $name has [llength $drivers] drivers"]
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
      return [list fail "net $name is driven by the tie cell [plain $driver] ($master)"]
    }
    set input [$driver findITerm A]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list fail "net $name is driven by [plain $driver] ($master), not a buffer or inverter"]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } else {
      incr buffers
    }
    set net [$input getNet]
  }
}

# Check every clock gate's SE pin
set traced [dict create]
set gates 0
set deepest 0
set nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7* $master]} {
    continue
  }
  incr gates
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[plain $inst] ($master): SE is not connected"
    continue
  }
  set net [$pin getNet]
  set result [trace $net]
  dict set traced [plain $net] $result
  if {[lindex $result 0] ne "ok"} {
    fail "[plain $inst] ($master): SE on net [plain $net]: [lindex $result 1]"
    continue
  }
  lassign $result - inverters buffers
  if {$inverters % 2} {
    fail "[plain $inst] ($master): SE on net [plain $net] is $scan_port through $inverters inverters, an inversion"
    continue
  }
  dict incr nets [plain $net]
  set deepest [expr {max($deepest, $inverters + $buffers)}]
}

# Report the verdict
puts "Clock gates: $gates, SE nets: [dict size $nets], at most $deepest buffers and inverters from $scan_port"
if {$gates == 0} {
  puts "GATE ENABLE CHECK FAIL: no clock gate (ICG*_ASAP7*) in the layout"
  exit 1
}
if {$failures} {
  puts "GATE ENABLE CHECK FAIL: $failures of $gates clock gates have SE off $scan_port"
  exit 1
}
puts "GATE ENABLE CHECK PASS: $gates clock gates, SE on $scan_port"
