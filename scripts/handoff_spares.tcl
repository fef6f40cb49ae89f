# Spare-cell list of the layout

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spares by name
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)(?:_[0-9]+)?$} $name -> group kind]} {
    continue
  }
  set box [$inst getBBox]
  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_tie_* [$net getName]]} {
      lappend ties "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if {$kind eq "tielo" || $kind eq "tiehi"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ties "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
  }
  lappend rows [list $name $kind [[$inst getMaster] getName] "g$group" \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] [join $ties " "]]
}
if {[llength $rows] == 0} {
  puts "ERROR: no spare cells in $::env(HANDOFF_ODB)"
  exit 1
}

# Write one line a spare, by name
set out [open $::env(HANDOFF_SPARES) w]
puts $out "instance,kind,cell,group,x_um,y_um,orientation,tie_nets"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "Spares: [llength $rows] cells listed in $::env(HANDOFF_SPARES)"
