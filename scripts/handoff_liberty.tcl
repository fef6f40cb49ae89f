# Timing view of one corner

# Load the corner alone
# With several corners in one session the fast view gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Copy the func constraints without port drivers and global derates
# The model would otherwise count the clock driver into every arc, and the top's own derates would apply twice.
# Derates on single cells, such as the snoop cache macro's, stay in.
set handle [open $::env(HANDOFF_SDC) r]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line] || [regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $::env(HANDOFF_MODEL_SDC)
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "Model constraints: $model_sdc, $dropped lines left out"
read_sdc $model_sdc

# Time the routed clock tree with the corner's parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Write the model
write_timing_model -library_name orpine_sf_$corner -cell_name orpine_sf $::env(HANDOFF_LIBERTY)
puts "Timing view, $corner corner: $::env(HANDOFF_LIBERTY)"
