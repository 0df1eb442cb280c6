# corners but no mode
source $::env(UNIT_SETUP)
slow_corner
fast_corner
layer_rc
run_start
