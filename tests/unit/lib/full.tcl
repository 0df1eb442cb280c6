# The reduced compute tile with every input in place
source [file join [file dirname [info script]] setup.tcl]
slow_corner
fast_corner
both_modes
layer_rc
run_start
