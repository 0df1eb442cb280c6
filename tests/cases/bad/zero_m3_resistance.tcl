# platform layer RC with no resistance on M3
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M3 -resistance 0 -capacitance 1.53955E-01
