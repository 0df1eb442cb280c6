# modes but no corner
source $::env(UNIT_SETUP)
both_modes
layer_rc
run_start
