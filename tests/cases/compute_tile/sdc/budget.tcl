# compute_tile clock periods and port budgets (ps, fF)
set core_period   740
set dma_period    708
set setup_margin  20
set hold_margin   5
set input_share   0.40
set output_share  0.40
set hold_share    0.10
set port_load     4
set port_driver   BUFx2_ASAP7_75t_R
set port_slew     160
set crossing_max  [expr {min($core_period, $dma_period)}]
