// Port probe of the compute tile RTL, kept with its run record (runs/compute_tile/interface.md)
module probe_tb;
    logic clk = 0, dma_clk = 0, rst_n = 0, dma_rst_n = 0, div_mode = 0;
    logic cmd_valid = 0, res_ready = 1;
    logic [1:0] cmd_op = 0; logic [3:0] cmd_sel = 0; logic [7:0] cmd_addr = 0; logic [31:0] cmd_data = 0;
    wire cmd_ready, res_valid, res_last, dma_clk_out, busy; wire [31:0] res_data;

    compute_tile dut (.*);

    real core_half = 0.370, dma_half = 0.354;
    initial begin void'($value$plusargs("core_half=%f", core_half)); void'($value$plusargs("dma_half=%f", dma_half)); end
    initial begin #0.01; forever #(core_half) clk = ~clk; end
    initial begin #0.1; forever #(dma_half) dma_clk = ~dma_clk; end

    // busy pulses in core cycles
    int busy_len = 0, low_len = 0; int pulses[$]; int lows[$]; bit seen = 0;
    always @(posedge clk) begin
        if (busy) begin
            if (seen && busy_len == 0) lows.push_back(low_len);
            busy_len++; low_len = 0;
        end else begin
            if (busy_len > 0) begin pulses.push_back(busy_len); seen = 1; end
            busy_len = 0; if (seen) low_len++;
        end
    end

    task automatic send(input logic [1:0] op, input logic [3:0] sel, input logic [7:0] addr, input logic [31:0] data);
        @(negedge dma_clk);
        cmd_valid = 1; cmd_op = op; cmd_sel = sel; cmd_addr = addr; cmd_data = data;
        do @(posedge dma_clk); while (!cmd_ready);
        @(negedge dma_clk); cmd_valid = 0;
    endtask

    task automatic settle();
        repeat (2000) @(posedge clk);
    endtask

    task automatic report(input string name);
        $write("%s: busy pulses", name);
        foreach (pulses[i]) $write(" %0d", pulses[i]);
        $write(", low between");
        foreach (lows[i]) $write(" %0d", lows[i]);
        $display("");
        pulses.delete(); lows.delete(); seen = 0;
    endtask

    int words = 0;
    always @(posedge dma_clk) if (res_valid && res_ready) words++;

    // SRAM words changed between a snapshot and a comparison
    event snapshot, compare;
    int sram_diff = 0;
    for (genvar m = 0; m < 12; m++) begin : g_peek
        logic [31:0] image [0:255];
        always @(snapshot) image = dut.g_mem[m].u_sram.mem;
        always @(compare)
            for (int a = 0; a < 256; a++)
                if (image[a] !== dut.g_mem[m].u_sram.mem[a]) sram_diff++;
    end

    initial begin
        int cycles, low_ready, lost;
        #5 rst_n = 1; dma_rst_n = 1;
        repeat (10) @(posedge clk);

        // A: run K=200, then run K=4 sent while the first is in progress
        send(1, 0, 0, 199); repeat (20) @(posedge clk); send(1, 0, 0, 3);
        settle(); report("A runs back to back");

        // B: the same with a write between the runs
        send(1, 0, 0, 199); repeat (20) @(posedge clk); send(0, 0, 5, 32'h1); send(1, 0, 0, 3);
        settle(); report("B write between runs");

        // C: 1500 writes offered back to back
        cycles = 0; low_ready = 0;
        @(negedge dma_clk); cmd_valid = 1; cmd_op = 0;
        for (int n = 0; n < 1500; ) begin
            cmd_sel = n % 12; cmd_addr = n[7:0]; cmd_data = n;
            @(posedge dma_clk); cycles++;
            if (cmd_ready) n++; else low_ready++;
            @(negedge dma_clk);
        end
        cmd_valid = 0;
        $display("C 1500 writes: %0d DMA-side cycles, cmd_ready low in %0d", cycles, low_ready);
        settle();

        // D: writes to SRAM numbers 12 and 15 change no SRAM
        -> snapshot; #0.01;
        send(0, 12, 7, 32'hDEADBEEF); send(0, 15, 9, 32'hCAFEF00D); settle();
        -> compare; #0.01;
        $display("D writes to SRAM 12 and 15: %0d SRAM words changed", sram_diff);
        $display("result words read: %0d", words);

        // E: a write sent right behind a run, and dma_rst_n pulsed on the
        // DMA-side edge after the run's last word is taken
        lost = 0;
        for (int trial = 0; trial < 30; trial++) begin
            send(0, 0, 8'(100 + trial), 32'h0);
            send(1, 0, 0, 3);
            send(0, 0, 8'(100 + trial), 32'hA5A50000 + trial);
            do @(posedge dma_clk); while (!(res_valid && res_ready && res_last));
            repeat (trial % 3) @(posedge dma_clk);
            #0.05 dma_rst_n = 0; #1 dma_rst_n = 1;
            settle();
            if (dut.g_mem[0].u_sram.mem[100 + trial] !== 32'hA5A50000 + trial) lost++;
        end
        $display("E write behind a run, reset after its last word: lost in %0d of 30", lost);
        $finish;
    end
endmodule
