# slow corner only
source $::env(UNIT_SETUP)
slow_corner
both_modes
layer_rc
run_start
