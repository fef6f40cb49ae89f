# Orpine-SF power grid, low-power build in the 3:1 outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the rails to M7
# M7 straps repeat every 5.4 um for each net, so that M8 reaches the M6 straps above each macro within 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# Join the layers
# Cuts between M6 and M7 stand 78 nm apart, which the deck's via spacing needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Reach the macros' M4 supply pins with M5 straps across each macro
# Keep the straps 2.16 um off the pin edge, so that the pins have free M5 tracks above them. The macro grids' halo
# clears the core grid's straps from the rowless strip beside each pin edge too. Above the macros it stays under the
# 2 um row halo, so that the first rail above still gets its vias.
set pin_margin 2.16
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set side_halo [expr {double([[$inst getHalo] xMin]) / $dbu}]
    break
  }
}
set grid_halo [list $side_halo 0 $side_halo 1.08]
set strap_pitch 2.7
set strap_pair [expr {0.12 + 0.072 + 0.12}]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set west_offset $pin_margin
set east_offset [expr {$macro_width - $pin_margin - $strap_pair - 2 * $strap_pitch}]

# Grid macros with pins on the west edge
define_pdn_grid -name macros_west -macro -cells fakeregfile_128x64 -orient {R0 MX} -halo $grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid macros_west -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $west_offset
add_pdn_connect -grid macros_west -layers {M4 M5}
add_pdn_connect -grid macros_west -layers {M5 M6}

# Grid macros with pins on the east edge
define_pdn_grid -name macros_east -macro -cells fakeregfile_128x64 -orient {MY R180} -halo $grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid macros_east -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_offset
add_pdn_connect -grid macros_east -layers {M4 M5}
add_pdn_connect -grid macros_east -layers {M5 M6}

# Build the grid up to M7
# M8 and M9 are drawn as shapes and joined in a second pass, because the grid builder drops the straps of a second
# strap command on a layer that come within 2 um of those already drawn.
pdngen

# Find the bump columns
# Bumps stand on a 50 um grid offset 25 um from the lower-left corner, VDD and VSS alternating by column.
set bump_pitch 50.0
set columns {}
for {set x 25.0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x [expr {[llength $columns] % 4 == 0 ? "VDD" : "VSS"}]
}
foreach {x net} $columns {
  if {$net eq "VSS"} {
    set first_ground $x
    break
  }
}

# Draw a supply strap
proc draw_strap {net layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  set metal [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create $swire $metal [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] STRIPE
}

# Draw the M9 straps
# Straps 3.8 um wide repeat every 5 um from the bump columns, since the deck flags M9 wider than 4 um. The three under
# each pad take the pad's net. The others alternate, starting with the other net next to a pad, which spreads the bump
# current along the columns and gives every M8 strap vias on both nets.
set m9_width 3.8
set m9_pitch 5.0
set pads {}
for {set x [expr {fmod(25.0, $m9_pitch)}]} {$x + $m9_width / 2 <= $die_width} {set x [expr {$x + $m9_pitch}]} {
  if {$x < $m9_width / 2} {
    continue
  }

  # Take the net from the last column west of the strap, or from the first column
  lassign [lrange $columns 0 1] column column_net
  foreach {next next_net} $columns {
    if {$next <= $x + $m9_pitch + 0.01} {
      lassign [list $next $next_net] column column_net
    }
  }
  set steps [expr {round(abs($x - $column) / $m9_pitch)}]
  set net $column_net
  if {$steps > 1 && $steps % 2 == 0} {
    set net [expr {$column_net eq "VDD" ? "VSS" : "VDD"}]
  }
  set left [expr {$x - $m9_width / 2}]
  set right [expr {$x + $m9_width / 2}]
  draw_strap $net M9 $left 0 $right $die_height
  if {$steps <= 1} {
    lappend pads $net $left $right
  }
}

# Draw the M8 straps
# M8 carries the current across the die, and M8 straps may be at most 2 um wide. The die holds one row of bumps, so
# each rail's current flows sideways from two bumps. Each region between bump columns gives VDD the share of its
# tracks that VDD has of the two rails' current moments there, the sum of current times distance from the feeding
# bump, so that both rails drop about the same across the region.
set m8_width 2.0
set m8_pitch 3.04
set m8_gap 1.0
foreach {x net} $columns {
  if {$net eq "VDD"} {
    set last_power $x
  }
}

# Share the outer regions' tracks by the moments of VDD and VSS in mA um
# The moments are those of the placed layout of this netlist in release 1.5's grid, with its own power table at
# 1.25 times the peak. West of the first VSS column VDD's moment is the east side of the bump at x = 25 um and its
# short west side.
set m8_moments [dict create west {547 637} east {226 179}]
set m8_shares [dict create]
dict for {region moments} $m8_moments {
  lassign $moments power ground
  dict set m8_shares $region [expr {double($power) / ($power + $ground)}]
}

# Give VDD three tracks in five between the columns
# The VDD peak lies at the macro clock buffers near x = 64 um, west of the first VSS column, and draws on both VDD
# bumps, so the middle region's VDD straps carry part of it. The moments there (581 and 647 mA um) would give VDD
# 0.47, which read 0.05 points more VDD drop and 0.01 more VSS drop before routing.
dict set m8_shares middle 0.60
set m8_segments [list [list 0 $first_ground [dict get $m8_shares west]] \
  [list $first_ground $last_power [dict get $m8_shares middle]] [list $last_power $die_width [dict get $m8_shares east]]]
puts [format "Grid: M8 VDD share %.2f west of x = %.1f um, %.2f to x = %.1f um, %.2f east of it" \
  [lindex $m8_segments 0 2] $first_ground [lindex $m8_segments 1 2] $last_power [lindex $m8_segments 2 2]]
for {set track 0} {($track + 1) * $m8_pitch <= $die_height} {incr track} {
  set bottom [expr {($track + 0.5) * $m8_pitch - $m8_width / 2}]
  set top [expr {$bottom + $m8_width}]

  # Give each segment its net, spreading the VDD tracks evenly, and join neighbours of the same net
  set pieces {}
  foreach segment $m8_segments {
    lassign $segment x0 x1 share
    set steps [expr {int(floor(($track + 1) * $share)) - int(floor($track * $share))}]
    set net [expr {$steps > 0 ? "VDD" : "VSS"}]
    if {[llength $pieces] && [lindex $pieces end 2] eq $net} {
      lset pieces end 1 $x1
    } else {
      lappend pieces [list $x0 $x1 $net]
    }
  }

  # Draw the pieces with a gap where the net changes
  set count [llength $pieces]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pieces $i] x0 x1 net
    set left [expr {$i == 0 ? 0 : $x0 + $m8_gap / 2}]
    set right [expr {$i == $count - 1 ? $die_width : $x1 - $m8_gap / 2}]
    draw_strap $net M8 $left $bottom $right $top
  }
}

# Make the pad straps the supply pins
foreach {net left right} $pads {
  set port [lindex [[$block findNet $net] getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create [$block findNet $net] $net]
    $port setSigType [[$block findNet $net] getSigType]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] \
    [expr {round($die_height * $dbu)}]
  $pin setPlacementStatus FIRM
}

# Join M7, M8 and M9 over the drawn straps
# Cuts between M8 and M9 stand 114 nm apart, or the GDS check of the wires fails.
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
