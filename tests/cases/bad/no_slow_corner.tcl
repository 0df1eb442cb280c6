# fast corner only
source $::env(UNIT_SETUP)
fast_corner
both_modes
layer_rc
run_start
