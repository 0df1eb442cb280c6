// Asynchronous FIFO with Gray-coded pointers. Each side is held empty and
// not ready while its reset is asserted; the caller resets both sides together.
module ct_afifo #(
    parameter WIDTH = 32,
    parameter ADDR_W = 3
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);
    localparam DEPTH = 1 << ADDR_W;

    reg [WIDTH-1:0] store [0:DEPTH-1];

    // write side
    reg  [ADDR_W:0] wr_bin, wr_gray;
    wire [ADDR_W:0] rd_gray_sync;
    wire [ADDR_W:0] wr_bin_next  = wr_bin + 1'b1;
    wire [ADDR_W:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
    wire full = (wr_gray == {~rd_gray_sync[ADDR_W:ADDR_W-1], rd_gray_sync[ADDR_W-2:0]});

    assign wr_ready = wr_rst_n & ~full;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin  <= {ADDR_W+1{1'b0}};
            wr_gray <= {ADDR_W+1{1'b0}};
        end else if (wr_valid && wr_ready) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
        end

    always @(posedge wr_clk)
        if (wr_valid && wr_ready)
            store[wr_bin[ADDR_W-1:0]] <= wr_data;

    // read side
    reg  [ADDR_W:0] rd_bin, rd_gray;
    wire [ADDR_W:0] wr_gray_sync;
    wire [ADDR_W:0] rd_bin_next  = rd_bin + 1'b1;
    wire [ADDR_W:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
    wire empty = (rd_gray == wr_gray_sync);

    assign rd_valid = rd_rst_n & ~empty;
    assign rd_data  = store[rd_bin[ADDR_W-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin  <= {ADDR_W+1{1'b0}};
            rd_gray <= {ADDR_W+1{1'b0}};
        end else if (rd_valid && rd_ready) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_gray_next;
        end

    // pointer crossings
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR_W; bit_index = bit_index + 1) begin : g_ptr_sync
            ct_sync u_rd_to_wr (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray[bit_index]), .q(rd_gray_sync[bit_index]));
            ct_sync u_wr_to_rd (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray[bit_index]), .q(wr_gray_sync[bit_index]));
        end
    endgenerate
endmodule
