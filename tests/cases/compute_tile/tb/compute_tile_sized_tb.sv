// compute_tile_tb on an array size other than the RTL defaults
`define TILE_MODULE compute_tile #(.ROWS(ROWS), .COLS(COLS), .ROWS_PER_WMEM(ROWS_PER_WMEM), .COLS_PER_AMEM(COLS_PER_AMEM))
`include "compute_tile_tb.sv"

module compute_tile_sized_tb;
    parameter ROWS          = 2;
    parameter COLS          = 2;
    parameter ROWS_PER_WMEM = 2;
    parameter COLS_PER_AMEM = 2;

    compute_tile_tb #(.ROWS(ROWS), .COLS(COLS), .ROWS_PER_WMEM(ROWS_PER_WMEM), .COLS_PER_AMEM(COLS_PER_AMEM)) bench ();
endmodule
