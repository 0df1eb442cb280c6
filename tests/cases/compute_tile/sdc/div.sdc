# compute_tile, div mode: DMA side on the core clock divided by two
# The flow reads a copy of this file from its results folder, so the shared
# parts are looked up in the block's own folder when they are not beside it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir budget.tcl]]} {
    set sdc_dir [file join $::env(BLOCK_DIR) sdc]
}
source [file join $sdc_dir budget.tcl]

create_clock -name core_clk -period $core_period [get_ports clk]

# mode select
# div_mode is a strap, held high in this mode.
set_case_analysis 1 [get_ports div_mode]

# divided clock
# Created on the buffer after the divider register, since the tree builder
# stops on a generated clock at a register's own output.
create_generated_clock -name dma_div -source [get_ports clk] -divide_by 2 [get_pins u_div_buf/Y]

# forwarded DMA clock
create_generated_clock -name dma_fwd -source [get_pins u_div_buf/Y] -divide_by 1 [get_ports dma_clk_out]

set dma_side dma_div
source [file join $sdc_dir common.tcl]

# DMA interface
# The partner sees only dma_clk_out, so its port timing counts from that pin.
# dma_clk_out leaves the block ahead of the DMA tree's leaves, so the partner
# must hold its outputs for a tenth of the period after that edge.
set div_period [expr {2 * $core_period}]
set_input_delay  -clock dma_fwd -max [expr {$input_share * $div_period}] $dma_inputs
set_input_delay  -clock dma_fwd -min [expr {$hold_share * $div_period}] $dma_inputs
set_output_delay -clock dma_fwd -max [expr {$output_share * $div_period}] $dma_outputs
set_output_delay -clock dma_fwd -min 0 $dma_outputs
