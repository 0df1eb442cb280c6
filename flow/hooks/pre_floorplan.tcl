# dont_touch on the DMA clock generation
# The div SDC names the pins of these cells, so repair must neither remove nor
# rename them. The muxes stay free, because the tree builder must reconnect
# their inputs.
foreach name {u_div_buf u_mode_inv} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "pre_floorplan: instance $name is missing from the netlist"
    }
    $inst setDoNotTouch 1
}
