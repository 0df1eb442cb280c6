# compute_tile, func mode: DMA side on the dma_clk pin
# The flow reads a copy of this file from its results folder, so the shared
# parts are looked up in the block's own folder when they are not beside it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir budget.tcl]]} {
    set sdc_dir [file join $::env(BLOCK_DIR) sdc]
}
source [file join $sdc_dir budget.tcl]

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name dma_clk -period $dma_period [get_ports dma_clk]

# mode select
# div_mode is a strap, held low in this mode.
set_case_analysis 0 [get_ports div_mode]

# forwarded DMA clock
create_generated_clock -name dma_fwd -source [get_ports dma_clk] -divide_by 1 [get_ports dma_clk_out]

set dma_side dma_clk
source [file join $sdc_dir common.tcl]

# DMA interface
set dma_outside [at_mean_arrival dma_clk]
set_input_delay  {*}$dma_outside -max [expr {$input_share * $dma_period}] $dma_inputs
set_input_delay  {*}$dma_outside -min 0 $dma_inputs
set_output_delay {*}$dma_outside -max [expr {$output_share * $dma_period}] $dma_outputs
set_output_delay {*}$dma_outside -min 0 $dma_outputs
