// Lane datapath unit testbench

`timescale 1ns/1ps

module lane_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #5 clk = ~clk;

    // Assert reset with an edge so that four-state simulation sees it
    initial #1 rst_n = 1'b0;

    logic         load, vfy_valid, vfy_beat;
    logic [527:0] ld_target, ld_mask;
    logic [263:0] vfy_rdata;
    logic [527:0] target, mask;
    logic         check_valid, mask_empty, count_valid;
    logic [11:0]  fail_count;

    wve_lane dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .load(load), .ld_target(ld_target), .ld_mask(ld_mask),
        .vfy_valid(vfy_valid), .vfy_beat(vfy_beat), .vfy_rdata(vfy_rdata), .target(target), .mask(mask),
        .check_valid(check_valid), .mask_empty(mask_empty), .count_valid(count_valid), .fail_count(fail_count)
    );

    // Reference lane state
    logic [527:0] ref_target, ref_mask;
    bit ref_known = 0;
    int cycle = 0;
    int errors = 0;
    int checks = 0, counts = 0, empties = 0, loads = 0, verifies = 0;

    typedef struct { int due; bit empty; int count; } result_t;
    result_t check_q[$], count_q[$];

    function automatic logic [527:0] random_bits(input int density);
        logic [527:0] v;
        for (int i = 0; i < 528; i++) v[i] = ($urandom % 100) < density;
        return v;
    endfunction

    function automatic int ones(input logic [527:0] v);
        int n = 0;
        for (int i = 0; i < 528; i++) n += v[i];
        return n;
    endfunction

    // Drive one cycle at the falling edge, compare at the next falling edge
    task automatic step(input bit do_load, input bit do_verify, input bit beat, input int pass_percent);
        logic [263:0] rd;
        logic [263:0] tb;
        load = do_load;
        vfy_valid = do_verify;
        vfy_beat = beat;
        if (do_load) begin
            ld_target = random_bits(50);
            ld_mask = random_bits($urandom % 3 == 0 ? 2 : 40);
        end else begin
            ld_target = random_bits(50);
            ld_mask = random_bits(50);
        end
        tb = beat ? ref_target[527:264] : ref_target[263:0];
        for (int i = 0; i < 264; i++)
            rd[i] = (($urandom % 100) < pass_percent) ? tb[i] : $urandom;
        vfy_rdata = do_verify ? rd : 264'(random_bits(50));

        // Update the reference model
        if (do_load) begin
            ref_target = ld_target;
            ref_mask = ld_mask;
            ref_known = 1;
            loads++;
        end else if (do_verify) begin
            if (beat)
                ref_mask[527:264] = ref_mask[527:264] & (rd ^ ref_target[527:264]);
            else
                ref_mask[263:0] = ref_mask[263:0] & (rd ^ ref_target[263:0]);
            verifies++;
            if (beat) begin
                result_t r;
                r.due = cycle + 3;
                r.empty = ones(ref_mask) == 0;
                r.count = 0;
                check_q.push_back(r);
                r.due = cycle + 6;
                r.count = ones(ref_mask);
                count_q.push_back(r);
            end
        end
        @(negedge clk);
        cycle++;
        if (ref_known && (target !== ref_target || mask !== ref_mask)) begin
            $error("cycle %0d: lane target or mask differs from the reference", cycle);
            errors++;
        end
    endtask

    // Result markers
    always @(negedge clk) begin
        if (rst_n) begin
            #1;
            if (check_q.size() > 0 && check_q[0].due == cycle) begin
                result_t r;
                r = check_q.pop_front();
                if (!check_valid || mask_empty !== r.empty) begin
                    $error("cycle %0d: check_valid %b mask_empty %b, expected 1 %b", cycle, check_valid, mask_empty, r.empty);
                    errors++;
                end
                checks++;
                if (r.empty) empties++;
            end else if (check_valid) begin
                $error("cycle %0d: unexpected check_valid", cycle);
                errors++;
            end
            if (count_q.size() > 0 && count_q[0].due == cycle) begin
                result_t r;
                r = count_q.pop_front();
                if (!count_valid || fail_count !== 12'(r.count)) begin
                    $error("cycle %0d: count_valid %b fail_count %0d, expected 1 %0d", cycle, count_valid, fail_count, r.count);
                    errors++;
                end
                counts++;
            end else if (count_valid) begin
                $error("cycle %0d: unexpected count_valid", cycle);
                errors++;
            end
        end
    end

    initial begin
        int n_lines;
        if (!$value$plusargs("lines=%d", n_lines)) n_lines = 300;
        load = 0;
        vfy_valid = 0;
        vfy_beat = 0;
        ld_target = '0;
        ld_mask = '0;
        vfy_rdata = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        // Reset leaves the markers and flags known
        if (check_valid !== 1'b0 || count_valid !== 1'b0 || mask_empty !== 1'b0 || fail_count !== 12'd0) begin
            $error("result outputs not known after reset");
            errors++;
        end
        @(negedge clk);

        $display("lane_tb: %0d lines", n_lines);
        for (int l = 0; l < n_lines; l++) begin
            int iterations;
            iterations = 1 + $urandom % 6;
            step(1, 0, 0, 0);
            for (int k = 0; k < iterations; k++) begin
                int pass;
                pass = (k == iterations - 1 && $urandom % 2) ? 100 : 30 + $urandom % 60;
                repeat ($urandom % 4) step(0, 0, 0, 0);
                step(0, 1, 0, pass);
                repeat ($urandom % 2) step(0, 0, 0, 0);
                step(0, 1, 1, pass);
                // Overlap the next compare or load with the pending results now and then
                if ($urandom % 4 != 0) repeat (6) step(0, 0, 0, 0);
            end
            // Load and verify in one cycle: the load wins and no result is marked
            if ($urandom % 20 == 0)
                step(1, 1, 1, 50);
        end
        repeat (8) step(0, 0, 0, 0);
        $display("lane_tb: %0d loads, %0d verify beats, %0d empty checks of %0d, %0d counts", loads, verifies, empties, checks, counts);
        if (errors == 0 && checks > 0 && counts > 0 && empties > 0)
            $display("lane_tb: PASS");
        else
            $fatal(1, "lane_tb: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "lane_tb: FAIL, time-out");
    end

endmodule
