// One multiply-accumulate cell of the array
module ct_pe #(
    parameter ACC_W = 32
) (
    input  wire             clk,
    input  wire [7:0]       weight,
    input  wire [7:0]       activation,
    input  wire             product_valid,
    input  wire             accumulate,
    input  wire             first,
    input  wire             shift,
    input  wire [ACC_W-1:0] shift_in,
    output reg  [ACC_W-1:0] acc
);
    reg signed [15:0] product;

    always @(posedge clk)
        if (product_valid)
            product <= $signed(weight) * $signed(activation);

    wire [ACC_W-1:0] product_ext = {{(ACC_W-16){product[15]}}, product};

    always @(posedge clk)
        if (shift)
            acc <= shift_in;
        else if (accumulate)
            acc <= first ? product_ext : acc + product_ext;
endmodule
