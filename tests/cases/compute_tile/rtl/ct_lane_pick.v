// Selects one vector's byte from a 32-bit memory word
module ct_lane_pick #(
    parameter VECTORS = 1
) (
    input  wire [31:0] word,
    input  wire [1:0]  k_low,
    input  wire [1:0]  vector,
    output wire [7:0]  value
);
    localparam LANES = 4 / VECTORS;

    wire [1:0] lane = (LANES == 4) ? k_low :
                      (LANES == 2) ? {vector[0], k_low[0]} :
                                     vector;

    assign value = word[8*lane +: 8];
endmodule
