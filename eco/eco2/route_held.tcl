# ECO 2 routing session: route the changed nets with every other wire held
#
# The session reads the edited layout from DEF, turns each net that keeps its wiring into a special net whose shapes
# are special wires, so that the router takes them as fixed, and routes the changed nets on the layers that the change
# may use. Its DEF gives the changed nets' wiring, which the splice puts into the edited layout.

set out_dir $::env(ECO2_OUT)
set threads $::env(ECO2_THREADS)
set bottom $::env(ECO2_BOTTOM_LAYER)
set top $::env(ECO2_TOP_LAYER)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $out_dir eco2_edited.def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open [file join $out_dir changed_nets.txt]]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# Hold every other routed net: its wire shapes become special wires of the same net
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO2: held $held nets with $held_shapes shapes as special wires"

set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: changed net $name is not in the edited layout"
  }
  if {[$net isSpecial]} {
    error "ECO2: changed net $name is special"
  }
  incr unrouted
}
puts "ECO2: $unrouted changed nets to route on $bottom to $top"

# Route the changed nets alone
set_thread_count $threads
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc [file join $out_dir eco2_route_drc.rpt] -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_end_iter 64 -verbose 1
write_def [file join $out_dir eco2_routed_held.def]
puts "ECO2: wrote [file join $out_dir eco2_routed_held.def]"
