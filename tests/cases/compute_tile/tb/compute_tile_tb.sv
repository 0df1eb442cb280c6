// Self-checking bench for compute_tile, with a reference model of the array

// Other array sizes are simulated through a wrapper top that names its own
// module here.
`ifndef TILE_MODULE
`define TILE_MODULE compute_tile
`endif

// array size of the netlist under test; the reduced tile's design file sets
// these, because a signoff bench may not override the dut's parameters
`ifndef TILE_ROWS
`define TILE_ROWS 4
`endif
`ifndef TILE_COLS
`define TILE_COLS 8
`endif
`ifndef TILE_ROWS_PER_WMEM
`define TILE_ROWS_PER_WMEM 1
`endif
`ifndef TILE_COLS_PER_AMEM
`define TILE_COLS_PER_AMEM 1
`endif

module compute_tile_tb;
    parameter ROWS          = `TILE_ROWS;
    parameter COLS          = `TILE_COLS;
    parameter ROWS_PER_WMEM = `TILE_ROWS_PER_WMEM;
    parameter COLS_PER_AMEM = `TILE_COLS_PER_AMEM;
    parameter ACC_W         = 32;
    parameter FIFO_ADDR_W   = 3;

    localparam N_WMEM     = ROWS / ROWS_PER_WMEM;
    localparam N_AMEM     = COLS / COLS_PER_AMEM;
    localparam N_MEM      = N_WMEM + N_AMEM;
    localparam W_LANES    = 4 / ROWS_PER_WMEM;
    localparam A_LANES    = 4 / COLS_PER_AMEM;
    localparam RESULTS    = ROWS * COLS;
    localparam FIFO_DEPTH = 1 << FIFO_ADDR_W;
    localparam DEPTH      = 256;

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_RUN   = 2'd1;

    localparam TRAFFIC_RUN   = 64;
    localparam LONG_RUN      = 96;
    localparam MID_RUN       = 32;
    localparam RELEASE_LIMIT = 8;
    localparam STALE_WINDOW  = 4 * RESULTS + 100;
    localparam WAIT_LIMIT    = 40000;
    localparam WATCHDOG_NS   = 200000;

    // settings
    string test          = "workload";
    int    seed          = 1;
    int    mode          = 0;
    real   core_period   = 0.0;
    real   dma_period    = 0.0;
    int    cmd_stall_pct = 0;
    int    res_stall_pct = 0;

    // design
    logic             clk       = 1'b0;
    logic             dma_clk   = 1'b0;
    logic             rst_n     = 1'b0;
    logic             dma_rst_n = 1'b0;
    logic             div_mode  = 1'b0;
    logic             cmd_valid = 1'b0;
    logic [1:0]       cmd_op    = '0;
    logic [3:0]       cmd_sel   = '0;
    logic [7:0]       cmd_addr  = '0;
    logic [31:0]      cmd_data  = '0;
    logic             res_ready = 1'b0;
    wire              cmd_ready, res_valid, res_last, dma_clk_out, busy;
    wire  [ACC_W-1:0] res_data;

    `TILE_MODULE dut (
        .clk(clk), .rst_n(rst_n), .dma_clk(dma_clk), .dma_rst_n(dma_rst_n), .div_mode(div_mode),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_sel(cmd_sel),
        .cmd_addr(cmd_addr), .cmd_data(cmd_data),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
        .dma_clk_out(dma_clk_out), .busy(busy)
    );

    // verdict
    bit failed = 1'b0;

    function automatic void fail(string message);
        if (!failed)
            $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
        failed = 1'b1;
        $finish;
    endfunction

    // random numbers
    int unsigned rng = 32'h2545_f491;

    function automatic int unsigned random32();
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    endfunction

    function automatic int below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    // Some words hold only lane extremes, so that the largest products and
    // their signs come up often.
    function automatic logic [31:0] operand_word();
        case (below(8))
            0:       return 32'h8080_8080;
            1:       return 32'h7f80_807f;
            default: return random32();
        endcase
    endfunction

    // core-side monitor
    longint core_cycle  = 0;
    longint busy_cycles = 0;

    always @(posedge clk)
        core_cycle++;

    always @(negedge clk)
        if (busy)
            busy_cycles++;

    // reference model
    typedef struct packed {
        logic [1:0]  op;
        logic [3:0]  sel;
        logic [7:0]  addr;
        logic [31:0] data;
    } command_t;

    typedef struct {
        logic [ACC_W-1:0] value;
        bit               last;
        int               run;
        int               row;
        int               col;
    } result_t;

    typedef struct {
        int     number;
        int     steps;
        int     writes_before;
        longint busy_before;
    } run_t;

    typedef struct {
        int number;
        int mem;
        int addr;
    } write_t;

    logic [31:0] image   [N_MEM][DEPTH];
    bit          unknown [N_MEM][DEPTH];
    result_t     expected [$];
    run_t        open_runs [$];
    write_t      recent [$];
    write_t      suspect [$];
    int          writes_taken      = 0;
    int          runs_taken        = 0;
    int          runs_done         = 0;
    int          runs_aborted      = 0;
    int          words_checked     = 0;
    longint      last_result_cycle = 0;

    function automatic logic signed [7:0] lane_of(int mem, int lanes, int vector, int step);
        int addr;
        addr = (step / lanes) % DEPTH;
        if (unknown[mem][addr])
            fail($sformatf("bench error: a run reads memory %0d word %0d, which has no known value", mem, addr));
        return image[mem][addr][8 * (vector * lanes + step % lanes) +: 8];
    endfunction

    function automatic logic signed [7:0] weight_of(int row, int step);
        return lane_of(row / ROWS_PER_WMEM, W_LANES, row % ROWS_PER_WMEM, step);
    endfunction

    function automatic logic signed [7:0] activation_of(int col, int step);
        return lane_of(N_WMEM + col / COLS_PER_AMEM, A_LANES, col % COLS_PER_AMEM, step);
    endfunction

    function automatic void expect_run(int steps);
        logic [ACC_W-1:0] acc [ROWS][COLS];
        longint           sum;

        for (int row = 0; row < ROWS; row++)
            for (int col = 0; col < COLS; col++) begin
                sum = 0;
                for (int step = 0; step < steps; step++)
                    sum += longint'(weight_of(row, step)) * longint'(activation_of(col, step));
                acc[row][col] = sum[ACC_W-1:0];
            end

        for (int col = COLS - 1; col >= 0; col--)
            for (int row = 0; row < ROWS; row++)
                expected.push_back('{acc[row][col], col == 0 && row == ROWS - 1, runs_taken, row, col});

        open_runs.push_back('{runs_taken, steps, writes_taken, busy_cycles});
        runs_taken++;
    endfunction

    // Writes taken since the last completed run may or may not have reached
    // the SRAM when a reset empties the FIFO, so a reset turns them into
    // suspects that are written again before the next run.
    function automatic void finish_run();
        run_t run;
        run = open_runs.pop_front();
        if (busy_cycles - run.busy_before < run.steps)
            fail($sformatf("run %0d of %0d steps: busy was high for only %0d core cycles",
                           run.number, run.steps, busy_cycles - run.busy_before));
        while (recent.size() > 0 && recent[0].number < run.writes_before)
            void'(recent.pop_front());
        runs_done++;
        last_result_cycle = core_cycle;
    endfunction

    function automatic void check_result(logic [ACC_W-1:0] value, logic last);
        result_t want;
        if (expected.size() == 0) begin
            fail($sformatf("result %h (last %b) arrived with none expected", value, last));
            return;
        end
        want = expected.pop_front();
        if (value !== want.value || last !== want.last) begin
            fail($sformatf("run %0d acc[%0d][%0d]: got %h last %b, expected %h last %b",
                           want.run, want.row, want.col, value, last, want.value, want.last));
            return;
        end
        words_checked++;
        if (want.last)
            finish_run();
    endfunction

    // DMA-side agent
    // Inputs change and outputs are read on the falling edge of dma_clk_out,
    // so that every value has settled half a cycle before the rising edge that
    // takes it. A transfer decided here happens on the next rising edge.
    typedef enum { RESET_NONE, RESET_CORE, RESET_DMA } reset_t;

    command_t       pending [$];
    bit             holding          = 1'b0;
    bit             res_hold         = 1'b0;
    int             res_let          = 0;
    bit             res_waiting      = 1'b0;
    logic [ACC_W:0] res_offered      = '0;
    reset_t         reset_request    = RESET_NONE;
    bit             release_request  = 1'b0;
    bit             in_reset         = 1'b1;
    longint         dma_cycle        = 0;
    // The first reset is judged from the third cycle, once both reset
    // synchronisers have seen an edge of their clocks.
    longint         reset_cycle      = 2;
    longint         release_cycle    = -10;
    bit             first_access_due = 1'b0;
    event           agent_tick;

    function automatic void accept(command_t command);
        case (command.op)
            OP_WRITE: begin
                image[command.sel][command.addr]   = command.data;
                unknown[command.sel][command.addr] = 1'b0;
                recent.push_back('{writes_taken, int'(command.sel), int'(command.addr)});
                writes_taken++;
            end
            OP_RUN:
                expect_run(int'(command.data[9:0]) + 1);
            default: ;
        endcase
        if (first_access_due) begin
            first_access_due = 1'b0;
            if (dma_cycle - release_cycle > RELEASE_LIMIT)
                fail($sformatf("the write held from reset release was taken %0d cycles later",
                               dma_cycle - release_cycle + 1));
        end
    endfunction

    function automatic void drive_commands(bit eager);
        if (!holding && pending.size() > 0 && (eager || !chance(cmd_stall_pct)))
            holding = 1'b1;
        cmd_valid = holding;
        if (holding)
            {cmd_op, cmd_sel, cmd_addr, cmd_data} = pending[0];
        else
            {cmd_op, cmd_sel, cmd_addr, cmd_data} = 46'({random32(), random32()});
        if (cmd_valid && cmd_ready) begin
            accept(pending.pop_front());
            holding = 1'b0;
        end
    endfunction

    function automatic void take_results();
        if (res_waiting && !(res_valid && {res_last, res_data} == res_offered))
            fail("a result on offer changed or went away before it was taken");
        res_ready = res_hold ? res_let > 0 : !chance(res_stall_pct);
        if (res_valid && res_ready) begin
            check_result(res_data, res_last);
            if (res_hold)
                res_let--;
        end
        res_waiting = res_valid && !res_ready;
        res_offered = {res_last, res_data};
    endfunction

    // Commands offered in reset must not be taken, so random ones are shown.
    function automatic void drive_in_reset();
        cmd_valid = 1'b1;
        {cmd_op, cmd_sel, cmd_addr, cmd_data} = 46'({random32(), random32()});
        res_ready = 1'b1;
    endfunction

    function automatic void drop_traffic();
        runs_aborted += open_runs.size();
        pending.delete();
        expected.delete();
        open_runs.delete();
        holding     = 1'b0;
        res_waiting = 1'b0;
        res_hold    = 1'b0;
        res_let     = 0;
        foreach (recent[index]) begin
            unknown[recent[index].mem][recent[index].addr] = 1'b1;
            suspect.push_back(recent[index]);
        end
        recent.delete();
    endfunction

    always @(negedge dma_clk_out) begin
        dma_cycle++;

        // outputs in reset and just after release
        if ((in_reset && dma_cycle > reset_cycle) || dma_cycle == release_cycle + 1)
            if (cmd_ready || res_valid)
                fail($sformatf("cmd_ready %b res_valid %b %s", cmd_ready, res_valid,
                               in_reset ? "in reset" : "in the first cycle after release"));
        if (in_reset && dma_cycle > reset_cycle && busy)
            fail("busy is high in reset");

        if (reset_request != RESET_NONE) begin
            if (reset_request == RESET_CORE)
                rst_n = 1'b0;
            else
                dma_rst_n = 1'b0;
            reset_request = RESET_NONE;
            in_reset      = 1'b1;
            reset_cycle   = dma_cycle;
            drop_traffic();
            drive_in_reset();
        end else if (release_request) begin
            rst_n            = 1'b1;
            dma_rst_n        = 1'b1;
            release_request  = 1'b0;
            in_reset         = 1'b0;
            release_cycle    = dma_cycle;
            first_access_due = 1'b1;
            drive_commands(1'b1);
            take_results();
        end else if (in_reset) begin
            drive_in_reset();
        end else begin
            drive_commands(1'b0);
            take_results();
        end

        -> agent_tick;
    end

    // sequence helpers
    task automatic dma_cycles(int count);
        repeat (count)
            @(agent_tick);
    endtask

    typedef enum { IDLE, SENT, TAKEN, WRITTEN, BUSY } goal_t;

    function automatic bit reached(goal_t goal, int count);
        case (goal)
            IDLE:    return pending.size() == 0 && !holding && expected.size() == 0;
            SENT:    return pending.size() == 0;
            TAKEN:   return res_let == 0;
            WRITTEN: return writes_taken >= count;
            default: return busy;
        endcase
    endfunction

    task automatic wait_until(goal_t goal, string what, int count = 0);
        int waited = 0;
        while (!reached(goal, count)) begin
            @(agent_tick);
            if (++waited > WAIT_LIMIT) begin
                fail($sformatf("%s: timed out waiting for %s, with %0d commands and %0d results to go",
                               what, goal.name(), pending.size() + int'(holding), expected.size()));
                return;
            end
        end
    endtask

    function automatic void write_word(int mem, int addr, logic [31:0] data);
        pending.push_back('{OP_WRITE, 4'(mem), 8'(addr), data});
    endfunction

    function automatic int words_for(int steps, int mem);
        int lanes;
        lanes = (mem < N_WMEM) ? W_LANES : A_LANES;
        return (steps + lanes - 1) / lanes;
    endfunction

    function automatic void load(int steps);
        for (int mem = 0; mem < N_MEM; mem++)
            for (int addr = 0; addr < words_for(steps, mem); addr++)
                write_word(mem, addr, operand_word());
    endfunction

    function automatic void touch(int count, int steps);
        int mem;
        repeat (count) begin
            mem = below(N_MEM);
            write_word(mem, below(words_for(steps, mem)), operand_word());
        end
    endfunction

    // The fields that a run does not use carry random values.
    function automatic void run(int steps);
        pending.push_back('{OP_RUN, 4'(random32()), 8'(random32()), {22'(random32()), 10'(steps - 1)}});
    endfunction

    // Ignored commands name words that the next runs read, so that one taken
    // as a write would show in their results.
    function automatic void ignored(int count, int steps);
        int mem;
        repeat (count) begin
            mem = below(N_MEM);
            pending.push_back('{2'(2 + below(2)), 4'(mem), 8'(below(words_for(steps, mem))), random32()});
        end
    endfunction

    task automatic check_idle(string what);
        dma_cycles(4);
        if (busy)
            fail($sformatf("%s: busy is high with no run left", what));
    endtask

    // reset and recovery
    task automatic reset_and_recover(reset_t kind);
        reset_request = kind;
        @(agent_tick);
        dma_cycles(4);

        // an access held from the release
        write_word(below(N_MEM), 0, operand_word());
        release_request = 1'b1;
        @(agent_tick);
        dma_cycles(RELEASE_LIMIT);
        if (first_access_due)
            fail("the write held from reset release was never taken");

        // nothing left over in either FIFO
        repeat (STALE_WINDOW) begin
            @(agent_tick);
            if (busy)
                fail("busy rose after reset with no run sent");
        end

        foreach (suspect[index])
            if (unknown[suspect[index].mem][suspect[index].addr])
                write_word(suspect[index].mem, suspect[index].addr, operand_word());
        suspect.delete();
    endtask

    task automatic drain_reset(reset_t kind, string what);
        res_hold = 1'b1;
        run(5);
        res_let = 3;
        wait_until(TAKEN, what);
        dma_cycles(12);

        // A drain that fits the result FIFO is over before the reset, so this
        // holds only on larger arrays.
        if (RESULTS > FIFO_DEPTH + 3 && !(busy && open_runs.size() == 1))
            fail($sformatf("%s: the reset came after the drain", what));
        reset_and_recover(kind);
    endtask

    // tests
    task automatic traffic();
        run(1);
        run(4);
        ignored(3, 4);
        run(TRAFFIC_RUN);
        touch(24, TRAFFIC_RUN);
        run(TRAFFIC_RUN);
        run(13);
        touch(8, 13);
        ignored(2, 2);
        run(2);
        run(3);
        run(5);
        run(8);
        run(17);
        run(33);
        wait_until(IDLE, "traffic");
    endtask

    task automatic stalls_test();
        traffic();
        cmd_stall_pct = 70;
        res_stall_pct = 10;
        load(TRAFFIC_RUN);
        traffic();
        cmd_stall_pct = 10;
        res_stall_pct = 70;
        load(TRAFFIC_RUN);
        traffic();
    endtask

    task automatic core_reset_test();
        run(8);
        wait_until(IDLE, "core reset, set-up");

        // during a run, with commands waiting behind it
        run(LONG_RUN);
        wait_until(BUSY, "core reset in a run");
        dma_cycles(10);
        run(3);
        touch(4, LONG_RUN);
        wait_until(SENT, "core reset in a run");
        if (!busy || open_runs.size() != 2 || expected.size() != 2 * RESULTS)
            fail("core reset in a run: the run is not in progress");
        reset_and_recover(RESET_CORE);
        run(LONG_RUN);
        run(7);
        wait_until(IDLE, "core reset in a run, recovery");

        // during a drain
        drain_reset(RESET_CORE, "core reset in a drain");
        run(5);
        run(LONG_RUN);
        wait_until(IDLE, "core reset in a drain, recovery");
    endtask

    task automatic dma_reset_test();
        run(MID_RUN);
        wait_until(IDLE, "DMA reset, set-up");

        // during writes
        touch(40, MID_RUN);
        wait_until(WRITTEN, "DMA reset in writes", writes_taken + 15);
        if (pending.size() == 0)
            fail("DMA reset in writes: no write is left to send");
        reset_and_recover(RESET_DMA);
        run(MID_RUN);
        run(9);
        wait_until(IDLE, "DMA reset in writes, recovery");

        // during a drain
        drain_reset(RESET_DMA, "DMA reset in a drain");
        run(5);
        run(MID_RUN);
        wait_until(IDLE, "DMA reset in a drain, recovery");
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        fail("watchdog: the test did not finish");
    end

    // main sequence
    initial begin
        real    edge_time;
        real    dma_side_period;
        longint start_cycle;
        real    wanted_period;
        int     first_steps = TRAFFIC_RUN;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("div_mode=%d", mode));
        if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
            fail("no +period_ns for clk");
        if (!$value$plusargs("dma_period_ns=%f", dma_period) || dma_period <= 0.0)
            fail("no +dma_period_ns for dma_clk");
        div_mode = mode[0];
        rng      = rng ^ (32'(seed) * 32'h9e37_79b9);
        if (rng == 0)
            rng = 1;
        foreach (unknown[mem, addr])
            unknown[mem][addr] = 1'b1;
        $display("compute_tile_tb: test %s, div_mode %0d, seed %0d, %0d x %0d array, clk %.3f ns, dma_clk %.3f ns",
                 test, div_mode, seed, ROWS, COLS, core_period, dma_period);

        fork
            forever #(core_period / 2) clk = ~clk;
            forever #(dma_period / 2) dma_clk = ~dma_clk;
        join_none

        // stalls and first load
        case (test)
            "workload": ;
            "stalls": begin
                cmd_stall_pct = 30;
                res_stall_pct = 30;
            end
            "core_reset": begin
                cmd_stall_pct = 15;
                res_stall_pct = 15;
                first_steps   = LONG_RUN;
            end
            "dma_reset": begin
                cmd_stall_pct = 15;
                res_stall_pct = 15;
                first_steps   = MID_RUN;
            end
            default: fail($sformatf("unknown test %s", test));
        endcase

        // first reset, released with the first write of the test on offer
        dma_cycles(8);
        load(first_steps);
        release_request = 1'b1;
        @(agent_tick);
        start_cycle = core_cycle;

        // DMA-side clock at dma_clk_out
        edge_time = $realtime;
        dma_cycles(8);
        dma_side_period = ($realtime - edge_time) / 8;
        wanted_period   = div_mode ? 2 * core_period : dma_period;
        if (dma_side_period < 0.99 * wanted_period || dma_side_period > 1.01 * wanted_period)
            fail($sformatf("dma_clk_out has a period of %.4f ns, not %.4f ns", dma_side_period, wanted_period));

        case (test)
            "workload":   traffic();
            "stalls":     stalls_test();
            "core_reset": core_reset_test();
            "dma_reset":  dma_reset_test();
            default: ;
        endcase
        check_idle(test);
        if (test == "workload")
            $display("FIGURE cycles %0d", last_result_cycle - start_cycle);

        if (runs_done == 0 || runs_done + runs_aborted != runs_taken)
            fail($sformatf("%0d runs taken, %0d checked, %0d cut by reset", runs_taken, runs_done, runs_aborted));
        if (!failed) begin
            $display("checked %0d result words from %0d runs, %0d runs cut by reset",
                     words_checked, runs_done, runs_aborted);
            $display("BENCH PASS");
        end
        $finish;
    end
endmodule
