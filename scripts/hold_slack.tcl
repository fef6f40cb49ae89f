# Hold slack at every flop input

# Read the design
# In the layout flow the stage's database is read with the flow's estimate, else the final DEF with extracted wires.
set root [file normalize [file dirname [info script]]/..]
if {[info exists ::env(HOLD_STAGE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
  estimate_parasitics -placement
  set corner fast
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach file [list $::env(HOLD_DEF) $::env(HOLD_SPEF)] {
    if {![file isfile $file]} {
      puts "ERROR: missing input $file"
      exit 1
    }
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  suppress_message STA 1140
  define_corners fast
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner fast [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib*]
    }
  }
  read_liberty -corner fast $root/build/views/fakeregfile_128x64.lib
  read_def $::env(HOLD_DEF)
  read_spef -corner fast $::env(HOLD_SPEF)
  set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
  set ::clock_tree_built 1
  source $root/constraints/orpine_sf.sdc
  set_propagated_clock [all_clocks]
  set corner fast
}

# Write the slack of each flop's D and SI pins
set out [open $::env(HOLD_CSV) w]
puts $out "pin,hold_slack_ps"
set count 0
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {/(D|SI)$} $name]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    continue
  }
  puts $out "$name,$slack"
  incr count
}
close $out
puts "Hold slack of $count pins in $::env(HOLD_CSV)"
