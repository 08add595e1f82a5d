// Synchronizer, reset synchronizer and clock gate unit testbench

`timescale 1ns/1ps

module misc_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    int errors = 0;

    task automatic expect_bit(input string what, input logic got, input logic want);
        if (got !== want) begin
            $error("%s: %b, expected %b", what, got, want);
            errors++;
        end
    endtask

    // Synchronizers: width 1 resetting to 0, width 3 resetting to 101
    logic       sync_rst_n = 1'b1;
    logic       d1 = 1'b0;
    logic [2:0] d3 = 3'b000;
    logic       q1;
    logic [2:0] q3;

    wve_sync u_sync1 (.clk(clk), .rst_n(sync_rst_n), .d(d1), .q(q1));
    wve_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync3 (.clk(clk), .rst_n(sync_rst_n), .d(d3), .q(q3));

    // Reset synchronizer
    logic rst_in = 1'b1;
    logic scan_mode = 1'b0;
    logic rst_out;

    wve_reset_sync u_rsync (.clk(clk), .rst_n_in(rst_in), .scan_mode(scan_mode), .rst_n_out(rst_out));

    // Clock gate and a counter on its clock
    logic enable = 1'b0;
    logic scan_en = 1'b0;
    logic gclk;
    int   gated_edges = 0;

    wve_clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always @(posedge gclk) gated_edges++;

    initial begin
        // Synchronizer reset values and two-edge latency
        $display("misc_tb: synchronizers");
        @(negedge clk);
        sync_rst_n = 1'b0;
        #1;
        expect_bit("sync q1 in reset", q1, 1'b0);
        if (q3 !== 3'b101) begin
            $error("sync q3 in reset: %b", q3);
            errors++;
        end
        @(negedge clk);
        sync_rst_n = 1'b1;
        d1 = 1'b1;
        d3 = 3'b010;
        @(negedge clk);
        expect_bit("sync q1 after one edge", q1, 1'b0);
        @(negedge clk);
        expect_bit("sync q1 after two edges", q1, 1'b1);
        if (q3 !== 3'b010) begin
            $error("sync q3 after two edges: %b", q3);
            errors++;
        end

        // Reset synchronizer: asynchronous assert, release after two edges, scan bypass
        $display("misc_tb: reset synchronizer");
        repeat (2) @(negedge clk);
        expect_bit("reset out idle", rst_out, 1'b1);
        #2 rst_in = 1'b0;
        #0.1;
        expect_bit("reset out asserts at once", rst_out, 1'b0);
        @(negedge clk);
        rst_in = 1'b1;
        @(negedge clk);
        expect_bit("reset out after one edge", rst_out, 1'b0);
        @(negedge clk);
        expect_bit("reset out after two edges", rst_out, 1'b1);
        scan_mode = 1'b1;
        rst_in = 1'b0;
        #0.1;
        expect_bit("scan bypass low", rst_out, 1'b0);
        @(negedge clk);
        rst_in = 1'b1;
        #0.1;
        expect_bit("scan bypass high at once", rst_out, 1'b1);
        scan_mode = 1'b0;
        #0.1;
        expect_bit("back to the synchronized reset", rst_out, 1'b0);
        repeat (2) @(negedge clk);
        expect_bit("synchronized release", rst_out, 1'b1);

        // Clock gate: edges only while enabled, all edges with scan_en
        $display("misc_tb: clock gate");
        gated_edges = 0;
        repeat (4) @(negedge clk);
        if (gated_edges != 0) begin
            $error("clock gate passed %0d edges while disabled", gated_edges);
            errors++;
        end
        enable = 1'b1;
        repeat (5) @(negedge clk);
        enable = 1'b0;
        repeat (3) @(negedge clk);
        if (gated_edges != 5) begin
            $error("clock gate passed %0d edges for 5 enabled cycles", gated_edges);
            errors++;
        end
        // Raise enable in the high phase: the latch holds it off until the next low phase
        gated_edges = 0;
        @(posedge clk);
        #1 enable = 1'b1;
        #2 enable = 1'b0;
        repeat (2) @(negedge clk);
        if (gated_edges != 0) begin
            $error("clock gate glitched on a high-phase enable");
            errors++;
        end
        scan_en = 1'b1;
        repeat (6) @(negedge clk);
        scan_en = 1'b0;
        if (gated_edges != 6) begin
            $error("clock gate passed %0d edges for 6 scan cycles", gated_edges);
            errors++;
        end

        if (errors == 0)
            $display("misc_tb: PASS");
        else
            $fatal(1, "misc_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
