// Reset synchroniser: asserts at once, releases on the second clock edge
module ct_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);
    reg meta, stable;

    always @(posedge clk or negedge arst_n)
        if (!arst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end

    assign rst_n = stable;
endmodule
