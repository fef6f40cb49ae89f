# ECO 2: the routed database from the spliced DEF
#
# A DEF carries no dont_touch, so every unused spare gate, every tie cell and every tie net gets it back from the
# base's spare list, as the base's spare script set it; the spare flops stay free, as in the base.

set out_dir $::env(ECO2_OUT)
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $out_dir eco2_spliced.def]
set block [ord::get_db_block]

# Supply ports last, as in the base's database
# Reading a DEF creates its ports in the DEF's order, which writes VDD and VSS first, while the base's database made
# them after the signal ports; the abstract lists ports in the database's order, so the supply ports are made again
# at the end with the same shapes.
set supply_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set type [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
  }
  incr supply_ports
}
puts "ECO2: $supply_ports supply ports made again after the signal ports"

# Spares that the change takes
set used {}
set stream [open $::env(ECO2_LIST)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
    continue
  }
  lappend used [lindex [split $line ,] 0]
}
close $stream

# dont_touch from the base's spare list
set held_cells 0
set held_nets {}
set stream [open $::env(ECO2_BASE_SPARES)]
gets $stream header
if {$header ne "instance,kind,cell,group,x_um,y_um,orientation,tie_nets"} {
  error "ECO2: $::env(ECO2_BASE_SPARES) is not a spare list: $header"
}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] name kind cell group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO2: spare $name is missing from the layout"
  }
  if {$kind eq "tielo"} {
    lappend held_nets [[[$inst findITerm L] getNet] getName]
  }
  if {$kind eq "tiehi" && [[$inst findITerm H] getNet] ne "NULL"} {
    lappend held_nets [[[$inst findITerm H] getNet] getName]
  }
  if {$kind eq "sdfh" || [lsearch -exact $used $name] >= 0} {
    continue
  }
  $inst setDoNotTouch 1
  incr held_cells
}
close $stream
foreach name [lsort -unique $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "ECO2: dont_touch on $held_cells spare and tie cells and [llength [lsort -unique $held_nets]] tie nets; [llength $used] spares taken"

write_db $output
puts "ECO2: wrote $output"
