# ECO 2: fill overrun flag, in spare cells and metal alone, on release 1.3's routed database
#
# The script finds the nets that the change joins by query from register, port and spare names, and where synthesis
# merged or buffered a signal, by the function of its fan-in. It writes the connections that it derives and stops
# when they differ from the committed list of taken spares, so the list is both the record and the guard. It then
# moves the listed spare pins from their tie nets onto those nets, removes the wiring of every net that gained or lost
# a pin, and writes the edited layout as DEF for the routing session, which holds every other net as it is.
# No cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl

set input $::env(ECO_INPUT)
set list_file $::env(ECO2_LIST)
set out_dir $::env(ECO2_OUT)
file mkdir $out_dir
puts "ECO2: input $input"

log_cmd read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names as the layout keeps them, with the escapes of the netlist writer taken out
proc plain {name} {
  return [string map {\\ ""} $name]
}

# The one instance whose plain name matches a glob pattern
proc instance {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO2: [llength $found] instances match '$pattern', not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO2: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Every net that carries a signal through buffers and inverters, with its polarity against the signal
proc copies {net} {
  set found [dict create [$net getName] 0]
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item current polarity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        set out [output_iterm [$iterm getInst]]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        set flipped [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
        set name [[$out getNet] getName]
        if {![dict exists $found $name]} {
          dict set found $name $flipped
          lappend next [list [$out getNet] $flipped]
        }
      }
    }
    set front $next
  }
  return $found
}

# Of the copies of a signal with the given polarity and at most max_loads loads, the net whose driver lies nearest to
# an instance. A tapped net is routed again whole, so a small one keeps the change small.
proc nearest_copy {net polarity inst {max_loads 1000}} {
  global block
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  dict for {name copy_polarity} [copies $net] {
    if {$copy_polarity != $polarity} {
      continue
    }
    set copy [$block findNet $name]
    set driver [driver_inst $copy]
    if {$driver eq "NULL" || [llength [$copy getITerms]] - 1 > $max_loads} {
      continue
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO2: no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

# The output net of the one cell of a kind whose inputs are exactly the given nets
proc gate_output {master_pattern nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    if {[lsort $inputs] eq $wanted} {
      lappend found [[output_iterm $inst] getNet]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "ECO2: [llength $found] $master_pattern cells take exactly $wanted"
  }
  return [lindex $found 0]
}

# Registers the loads of a net reach through at most depth cells
proc reached_registers {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [plain [$inst getName]]
          }
          continue
        }
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

# Signals of the change, found from register and port names
set flag [instance spare_g12_sdfh_0]
set flag_qn [pin_net $flag QN]
set f1_qn [pin_net [instance {u_fill_in.f1_valid$*}] QN]
set f2_qn [pin_net [instance {u_fill_in.f2_valid$*}] QN]
set filter_en [instance {u_cfg.filter_en$*}]
set filter_en_qn [pin_net $filter_en QN]
set cfg16 [instance {u_cfg.cfg_data\[16\]$*}]
set cfg16_d [pin_net $cfg16 D]
foreach bit {32 33 34 35 36 37} {
  set index_qn($bit) [pin_net [instance "slice\\\[0\\\].u_port_filter.s4_addr\\\[$bit\\\]\$*"] QN]
}
set opcode0_qn [pin_net [instance {slice\[0\].u_port_filter.s4_opcode\[0\]$*}] QN]
set config_qn {}
foreach port {0 1 2 3} {
  lappend config_qn [pin_net [instance "slice\\\[$port\\\].u_port_filter.s4_config\$*"] QN]
}

# The functional reset behind the test-mode select, active high, near each gate that takes it
set reset_n [[output_iterm [instance u_reset_select.u_select]] getNet]

# The request decode of the configuration registers
# The read strobe is a request on any channel that is not a write: no s4_config set, or s4_opcode[0] clear, blocks it.
# Synthesis keeps the four-channel AND of the s4_config QNs as one gate, and the AND of index bits 34 and 35 clear,
# whose net stays on M2 to M5; the QN nets of bits 34 and 35 reach M7, which the change leaves alone.
set no_request [gate_output AND4* $config_qn]
set index_34_35_zero [gate_output AND2* [list $index_qn(34) $index_qn(35)]]

# The port filters' branch of the filter enable
# Its QN feeds the read mux, one scan input, and one buffer whose tree reaches the port filters' response registers.
set port_branch {}
set read_branch {}
foreach iterm [$filter_en_qn getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  set inst [$iterm getInst]
  set out [output_iterm $inst]
  set reached [reached_registers [$out getNet] 6]
  set to_ports [llength [lsearch -all $reached {slice*u_port_filter*}]]
  set to_cfg [llength [lsearch -all $reached {u_cfg.cfg_data*}]]
  puts "ECO2: filter_en load [$inst getName]/[[$iterm getMTerm] getName] reaches $to_ports port-filter and $to_cfg read registers"
  if {$to_ports > 0 && $to_cfg == 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend port_branch $iterm
  } elseif {$to_cfg > 0 && $to_ports == 0} {
    lappend read_branch $iterm
  } else {
    error "ECO2: filter_en load [$inst getName] is neither the port branch nor the read branch"
  }
}
if {[llength $port_branch] != 1 || [llength $read_branch] != 1} {
  error "ECO2: filter_en has [llength $port_branch] port branches and [llength $read_branch] read branches, not one each"
}
set port_branch [lindex $port_branch 0]

# The change, spare by spare: instance, pin and net; a net named eco2_* is new
# flag D    = ~rst & (flag | f1 & f2)      NAND2 of the valid bits' true copies, AND2 with the flag's QN, then NOR2
#                                          with the reset
# ports     = filter_en & ~flag            INV, then OR2 on the QN branch that feeds the port filters' buffer
# bit 16    = old D | ~rst & flag & read & index == 1
#             NOR2 (index bit 32 set and the flag), AND4 (bits 33 to 37 clear), NOR2 (read strobe), AND4 of these
#             three with the decode on two inputs, and the LVT AO21 as the last gate, which takes the reset and the
#             old D; the old D carries bit 16's other read values and already holds the reset and the read strobe, so
#             its paths, the reset's among them, gain one gate
set g12_reset [nearest_copy $reset_n 1 [instance spare_g12_nor2_0] 4]
set g07_reset_n [nearest_copy $reset_n 0 [instance spare_g07_ao21] 4]
set opcode0_near [nearest_copy $opcode0_qn 0 [instance spare_g07_nor2_0]]
set f1_near [nearest_copy $f1_qn 1 [instance spare_g12_nand2_0]]
set f2_near [nearest_copy $f2_qn 1 [instance spare_g12_nand2_0]]

set change [list \
  [list spare_g12_sdfh_0 sdfh "fill_overrun register" [list D eco2_overrun_d]] \
  [list spare_g12_nand2_0 nand2 "F1 and F2 both valid; inverted" \
     [list A [$f1_near getName] B [$f2_near getName] Y eco2_f1_f2_n]] \
  [list spare_g12_and2 and2 "fill_overrun hold term; low while set or set again" \
     [list A eco2_f1_f2_n B [$flag_qn getName] Y eco2_overrun_hold_n]] \
  [list spare_g12_nor2_0 nor2 "fill_overrun reset at the last gate" \
     [list A eco2_overrun_hold_n B [$g12_reset getName] Y eco2_overrun_d]] \
  [list spare_g12_inv_0 inv "fill_overrun in true polarity" [list A [$flag_qn getName] Y eco2_overrun]] \
  [list spare_g12_or2 or2 "port filters' enable; low while fill_overrun is set" \
     [list A [$filter_en_qn getName] B eco2_overrun Y eco2_filter_en_ports_n]] \
  [list spare_g12_nor2_1 nor2 "fill_overrun and index bit 32 set" \
     [list A [$index_qn(32) getName] B [$flag_qn getName] Y eco2_status_overrun]] \
  [list spare_g12_and4 and4 "index bits 33 to 37 clear" \
     [list A [$index_qn(33) getName] B [$index_qn(36) getName] C [$index_qn(37) getName] \
        D [$index_34_35_zero getName] Y eco2_index_high_zero]] \
  [list spare_g07_nor2_0 nor2 "read strobe" [list A [$opcode0_near getName] B [$no_request getName] Y eco2_read]] \
  [list spare_g07_and4 and4 "STATUS read while fill_overrun is set" \
     [list A eco2_read B eco2_status_overrun C eco2_index_high_zero D eco2_index_high_zero Y eco2_status_term]] \
  [list spare_g07_ao21 ao21 "cfg_data bit 16 next state; the reset and the old value enter here" \
     [list A1 eco2_status_term A2 [$g07_reset_n getName] B [$cfg16_d getName] Y eco2_cfg_data16_d]] \
]

# Pins that leave a functional net: the port branch's buffer and the bit 16 register's D
set moves [list \
  [list [[$port_branch getInst] getName] [[$port_branch getMTerm] getName] eco2_filter_en_ports_n] \
  [list [$cfg16 getName] D eco2_cfg_data16_d] \
]

# The full connections of each taken spare in the final layout, as the committed list gives them
proc list_line {name kind function pins} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO2: no spare $name"
  }
  set group [lindex [regexp -inline {^spare_(g[0-9]+)_} $name] 1]
  set final [dict create]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set final [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  foreach {pin net} $pins {
    if {![dict exists $final $pin] && [[$inst getMaster] findMTerm $pin] eq "NULL"} {
      error "ECO2: $name has no pin $pin"
    }
    dict set final $pin $net
  }
  set connections [join [lmap pin [lsort [dict keys $final]] {format %s=%s $pin [dict get $final $pin]}] " "]
  return "$name,$kind,$group,$function,$connections"
}

set derived [file join $out_dir spares_used.csv]
set stream [open $derived w]
puts $stream "instance,kind,group,function,connections"
foreach item $change {
  puts $stream [list_line {*}$item]
}
close $stream

# The committed list must equal the derived one, comments aside
proc content_lines {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}
if {[content_lines $list_file] ne [content_lines $derived]} {
  puts "ECO2: derived connections ($derived):"
  puts [join [content_lines $derived] "\n"]
  error "ECO2: the committed list $list_file differs from the connections derived from the layout"
}
puts "ECO2: [llength $change] spares as the committed list gives them"

# Apply the change
set changed {}
proc changed_net {net} {
  global changed
  if {$net ne "NULL"} {
    lappend changed [$net getName]
  }
}
proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "ECO2: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    puts "ECO2: new net $name"
  }
  return $net
}
proc connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [net_named $net_name]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    changed_net $old
    $iterm disconnect
  }
  $iterm connect $net
  changed_net $net
  puts "ECO2: [plain $inst_name]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

foreach item $change {
  lassign $item name kind function pins
  [$block findInst $name] setDoNotTouch 0
  foreach {pin net} $pins {
    connect $name $pin $net
  }
}
foreach item $moves {
  connect {*}$item
}

# Layers of a net's wiring: each wire's metal, and each via's two metals and the cut between them
# The kit names the cut between Mn and Mn+1 Vn.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      lappend layers $bottom [[$via getTopLayer] getName] [string map {M V} $bottom]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Remove the wiring of every net that gained or lost a pin
# Its old wiring goes from every layer that it used, so each must be one that the change may alter; M1 may only
# carry the landing of a V1 via on a pin, never a wire of its own.
set changed [lsort -unique $changed]
set allowed $::env(ECO2_CHANGE_LAYERS)
foreach name $changed {
  set net [$block findNet $name]
  set own_m1 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        incr own_m1
      }
    }
  }
  set outside [lmap layer [wire_layers $net] {expr {$layer in $allowed || $layer eq "M1" ? [continue] : $layer}}]
  if {[llength $outside] || $own_m1} {
    error "ECO2: net $name has wiring on [join $outside { }] [expr {$own_m1 ? "and $own_m1 M1 wires" : ""}], outside the layers that the change may alter: $allowed"
  }
}
set stream [open [file join $out_dir changed_nets.txt] w]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
}
close $stream
puts "ECO2: [llength $changed] nets to route: [join $changed { }]"

# The edited layout, for the routing session and the splice
log_cmd write_def [file join $out_dir eco2_edited.def]
puts "ECO2: wrote [file join $out_dir eco2_edited.def]"
