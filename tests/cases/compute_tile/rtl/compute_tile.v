// MAC array tile. The DMA side writes int8 weights and activations into the
// SRAMs through an asynchronous command FIFO, starts a run of K steps, and reads
// every accumulator back through the result FIFO. The DMA-side clock is either
// the dma_clk pin (func) or the core clock divided by two (div), and is sent out
// on dma_clk_out so that a partner samples on the same phase.
module compute_tile #(
    parameter ROWS          = 4,
    parameter COLS          = 8,
    parameter ROWS_PER_WMEM = 1,
    parameter COLS_PER_AMEM = 1,
    parameter ACC_W         = 32,
    parameter FIFO_ADDR_W   = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             dma_clk,
    input  wire             dma_rst_n,
    input  wire             div_mode,

    input  wire             cmd_valid,
    output wire             cmd_ready,
    input  wire [1:0]       cmd_op,
    input  wire [3:0]       cmd_sel,
    input  wire [7:0]       cmd_addr,
    input  wire [31:0]      cmd_data,

    output wire             res_valid,
    input  wire             res_ready,
    output wire [ACC_W-1:0] res_data,
    output wire             res_last,

    output wire             dma_clk_out,
    output reg              busy
);
    localparam N_WMEM   = ROWS / ROWS_PER_WMEM;
    localparam N_AMEM   = COLS / COLS_PER_AMEM;
    localparam N_MEM    = N_WMEM + N_AMEM;
    localparam W_LANES  = 4 / ROWS_PER_WMEM;
    localparam A_LANES  = 4 / COLS_PER_AMEM;
    localparam W_SHIFT  = (W_LANES == 4) ? 2 : (W_LANES == 2) ? 1 : 0;
    localparam A_SHIFT  = (A_LANES == 4) ? 2 : (A_LANES == 2) ? 1 : 0;
    localparam CMD_W    = 2 + 4 + 8 + 32;
    localparam ROW_W    = (ROWS > 1) ? $clog2(ROWS) : 1;
    localparam COL_W    = (COLS > 1) ? $clog2(COLS) : 1;

    localparam OP_WRITE = 2'd0;
    localparam OP_RUN   = 2'd1;

    // DMA clock: divider and mode mux
    // The muxes and the divider's output buffer are kit cells so that the
    // mode SDCs can name their pins after flattening. dma_clk_out has a mux
    // of its own, because a port buffer on the tree's root net stops the tree
    // builder from buffering that net.
    wire div_mode_n, clk_div, dma_clk_int;
    reg  div_q;

    always @(posedge clk)
        div_q <= ~div_q;

    BUFx2_ASAP7_75t_R  u_div_buf     (.A(div_q), .Y(clk_div));
    INVx1_ASAP7_75t_R  u_mode_inv    (.A(div_mode), .Y(div_mode_n));
    AO22x2_ASAP7_75t_R u_dma_clk_mux (.A1(dma_clk), .A2(div_mode_n), .B1(clk_div), .B2(div_mode), .Y(dma_clk_int));

    AO22x2_ASAP7_75t_R u_dma_clk_fwd_mux (.A1(dma_clk), .A2(div_mode_n), .B1(clk_div), .B2(div_mode), .Y(dma_clk_out));

    // resets
    // Either reset returns both sides to idle, so that the FIFO pointers never
    // disagree across the crossing.
    wire both_rst_n = rst_n & dma_rst_n;
    wire core_rst_n, dma_side_rst_n;

    ct_reset_sync u_core_rst (.clk(clk),         .arst_n(both_rst_n), .rst_n(core_rst_n));
    ct_reset_sync u_dma_rst  (.clk(dma_clk_int), .arst_n(both_rst_n), .rst_n(dma_side_rst_n));

    // crossings
    wire              cmd_fifo_valid;
    reg               cmd_fifo_pop;
    wire [CMD_W-1:0]  cmd_fifo_data;
    wire              res_fifo_ready;
    reg               res_fifo_push;
    wire [ACC_W:0]    res_fifo_data;

    ct_afifo #(.WIDTH(CMD_W), .ADDR_W(FIFO_ADDR_W)) u_cmd_fifo (
        .wr_clk(dma_clk_int), .wr_rst_n(dma_side_rst_n),
        .wr_valid(cmd_valid), .wr_ready(cmd_ready),
        .wr_data({cmd_op, cmd_sel, cmd_addr, cmd_data}),
        .rd_clk(clk), .rd_rst_n(core_rst_n),
        .rd_valid(cmd_fifo_valid), .rd_ready(cmd_fifo_pop), .rd_data(cmd_fifo_data)
    );

    ct_afifo #(.WIDTH(ACC_W + 1), .ADDR_W(FIFO_ADDR_W)) u_res_fifo (
        .wr_clk(clk), .wr_rst_n(core_rst_n),
        .wr_valid(res_fifo_push), .wr_ready(res_fifo_ready), .wr_data(res_fifo_data),
        .rd_clk(dma_clk_int), .rd_rst_n(dma_side_rst_n),
        .rd_valid(res_valid), .rd_ready(res_ready), .rd_data({res_last, res_data})
    );

    wire [1:0]  op   = cmd_fifo_data[45:44];
    wire [3:0]  sel  = cmd_fifo_data[43:40];
    wire [7:0]  addr = cmd_fifo_data[39:32];
    wire [31:0] data = cmd_fifo_data[31:0];

    // sequencer
    localparam S_IDLE = 2'd0, S_RUN = 2'd1, S_WAIT = 2'd2, S_DRAIN = 2'd3;

    reg [1:0]       state;
    reg [9:0]       k_index, k_last;
    reg             run_first;
    reg [ROW_W-1:0] drain_row;
    reg [COL_W-1:0] drain_col;
    reg [3:0]       pipe_valid;
    reg [1:0]       k_low [0:2];
    reg [3:0]       pipe_first;

    wire issue    = (state == S_RUN);
    wire do_write = (state == S_IDLE) && cmd_fifo_valid && (op == OP_WRITE);
    wire do_start = (state == S_IDLE) && cmd_fifo_valid && (op == OP_RUN);
    wire last_row = (drain_row == ROWS - 1);
    wire last_col = (drain_col == COLS - 1);
    wire drain_push = (state == S_DRAIN) && res_fifo_ready;

    always @(*) begin
        cmd_fifo_pop  = (state == S_IDLE) && cmd_fifo_valid;
        res_fifo_push = (state == S_DRAIN);
    end

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            state      <= S_IDLE;
            k_index    <= 10'd0;
            k_last     <= 10'd0;
            run_first  <= 1'b0;
            drain_row  <= {ROW_W{1'b0}};
            drain_col  <= {COL_W{1'b0}};
            pipe_valid <= 4'd0;
            pipe_first <= 4'd0;
            busy       <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[2:0], issue};
            pipe_first <= {pipe_first[2:0], issue & run_first};
            busy       <= (state != S_IDLE) || do_start;
            case (state)
                S_IDLE:
                    if (do_start) begin
                        state     <= S_RUN;
                        k_index   <= 10'd0;
                        k_last    <= data[9:0];
                        run_first <= 1'b1;
                    end
                S_RUN: begin
                    run_first <= 1'b0;
                    k_index   <= k_index + 1'b1;
                    if (k_index == k_last)
                        state <= S_WAIT;
                end
                S_WAIT:
                    if (pipe_valid == 4'd0) begin
                        state     <= S_DRAIN;
                        drain_row <= {ROW_W{1'b0}};
                        drain_col <= {COL_W{1'b0}};
                    end
                S_DRAIN:
                    if (drain_push) begin
                        drain_row <= last_row ? {ROW_W{1'b0}} : drain_row + 1'b1;
                        if (last_row) begin
                            drain_col <= drain_col + 1'b1;
                            if (last_col)
                                state <= S_IDLE;
                        end
                    end
            endcase
        end

    always @(posedge clk) begin
        k_low[0] <= k_index[1:0];
        k_low[1] <= k_low[0];
        k_low[2] <= k_low[1];
    end

    // memories
    wire [31:0] rd_word [0:N_MEM-1];

    genvar mem_index;
    generate
        for (mem_index = 0; mem_index < N_MEM; mem_index = mem_index + 1) begin : g_mem
            localparam SHIFT = (mem_index < N_WMEM) ? W_SHIFT : A_SHIFT;
            reg        ce_q, we_q;
            reg [7:0]  addr_q;
            reg [31:0] wd_q;
            wire       hit = (sel == mem_index);

            always @(posedge clk or negedge core_rst_n)
                if (!core_rst_n) begin
                    ce_q <= 1'b0;
                    we_q <= 1'b0;
                end else begin
                    ce_q <= issue || (do_write && hit);
                    we_q <= do_write && hit;
                end

            always @(posedge clk)
                if (do_write && hit) begin
                    addr_q <= addr;
                    wd_q   <= data;
                end else if (issue) begin
                    addr_q <= k_index >> SHIFT;
                end

            fakeram7_256x32 u_sram (
                .clk(clk), .ce_in(ce_q), .we_in(we_q),
                .addr_in(addr_q), .wd_in(wd_q), .rd_out(rd_word[mem_index])
            );
        end
    endgenerate

    // operand broadcast
    reg  [7:0] weight_bc [0:ROWS-1];
    reg  [7:0] act_bc    [0:COLS-1];

    genvar row, col;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_weight
            wire [7:0] picked;
            ct_lane_pick #(.VECTORS(ROWS_PER_WMEM)) u_pick (
                .word(rd_word[row / ROWS_PER_WMEM]), .k_low(k_low[1]),
                .vector(row % ROWS_PER_WMEM), .value(picked)
            );
            always @(posedge clk)
                if (pipe_valid[1])
                    weight_bc[row] <= picked;
        end
        for (col = 0; col < COLS; col = col + 1) begin : g_act
            wire [7:0] picked;
            ct_lane_pick #(.VECTORS(COLS_PER_AMEM)) u_pick (
                .word(rd_word[N_WMEM + col / COLS_PER_AMEM]), .k_low(k_low[1]),
                .vector(col % COLS_PER_AMEM), .value(picked)
            );
            always @(posedge clk)
                if (pipe_valid[1])
                    act_bc[col] <= picked;
        end
    endgenerate

    // array
    wire [ACC_W-1:0] acc [0:ROWS-1][0:COLS-1];
    wire             shift = drain_push && last_row;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            for (col = 0; col < COLS; col = col + 1) begin : g_col
                ct_pe #(.ACC_W(ACC_W)) u_pe (
                    .clk(clk),
                    .weight(weight_bc[row]), .activation(act_bc[col]),
                    .product_valid(pipe_valid[2]), .accumulate(pipe_valid[3]),
                    .first(pipe_first[3]), .shift(shift),
                    .shift_in(col == 0 ? {ACC_W{1'b0}} : acc[row][col == 0 ? 0 : col - 1]),
                    .acc(acc[row][col])
                );
            end
        end
    endgenerate

    assign res_fifo_data = {last_row && last_col, acc[drain_row][COLS-1]};
endmodule
