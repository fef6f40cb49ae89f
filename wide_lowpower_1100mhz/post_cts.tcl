# Clock balance and timing repair after the tree

# Balance the range compares' leaves
source [file join [file dirname [info script]] balance_clock.tcl]

# Restitch the chains and repair timing with release 1.0's hook
source $::env(DESIGN_DIR)/hooks/post_cts.tcl
