# Shared by both modes once their clocks exist. The mode sets dma_side, the
# clock of the DMA-side registers, and then times the DMA ports itself.

source /opt/signoff/sdc.tcl

# uncertainty
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# derates
# The SRAM has one Liberty view for every corner, so its own arcs carry twice
# the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set dma_inputs  [get_ports {cmd_valid cmd_op* cmd_sel* cmd_addr* cmd_data* res_ready}]
set dma_outputs [get_ports {cmd_ready res_valid res_data* res_last}]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]
set_max_transition $port_slew [current_design]

# status output
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max [expr {$output_share * $core_period}] [get_ports busy]
set_output_delay {*}$core_outside -min 0 [get_ports busy]

# resets
# Both resets are asynchronous at the pins and pass a reset synchroniser in
# each domain, so only a bound on their wire to the first stage is kept.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n dma_rst_n}] $crossing_max
set_false_path -hold -from [get_ports {rst_n dma_rst_n}]

# FIFO crossings
# Gray pointers and the FIFO store are read in the other domain only after two
# synchroniser stages, so paths between the core clock and the DMA-side
# registers keep only a bound that holds the pointer bits within one period of
# each other. res_data leaves the result store straight for the partner, which
# samples it a whole DMA-side period after the pointer that exposed it, so
# that path is bounded by the DMA-side period instead.
set dma_side_period [get_property [get_clocks $dma_side] period]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $dma_side] $crossing_max
set_max_delay -ignore_clock_latency -from [get_clocks $dma_side] -to [get_clocks core_clk] $crossing_max
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_fwd] $dma_side_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks [list $dma_side dma_fwd]]
set_false_path -hold -from [get_clocks [list $dma_side dma_fwd]] -to [get_clocks core_clk]
