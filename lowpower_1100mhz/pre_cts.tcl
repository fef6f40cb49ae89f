# Clock tree settings

source [file join [file dirname [info script]] power_test.tcl]
source $::env(DESIGN_DIR)/hooks/pre_cts.tcl
