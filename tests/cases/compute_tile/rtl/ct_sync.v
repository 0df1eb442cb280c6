// Two-stage synchroniser for one level signal
module ct_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);
    reg meta, stable;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= d;
            stable <= meta;
        end

    assign q = stable;
endmodule
