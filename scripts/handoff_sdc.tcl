# Constraints of one mode

# Load every corner with the parasitics
# The port budgets count from the mean clock arrival, so the constraints need the routed clock tree at each corner.
# The kit's rules extract every corner alike, so one SPEF serves them all.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Evaluate the project constraints in the mode
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)

# Write them out
write_sdc $::env(HANDOFF_SDC)
puts "Constraints, $::env(HANDOFF_MODE) mode: $::env(HANDOFF_SDC)"
