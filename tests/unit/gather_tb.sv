// Pulse gather unit testbench

`timescale 1ns/1ps

module gather_tb;

    parameter NUM_LANES = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #5 clk = ~clk;

    // Assert reset with an edge so that four-state simulation sees it
    initial #1 rst_n = 1'b0;

    logic [NUM_LANES-1:0]     sel_lane;
    logic                     sel_beat;
    logic [NUM_LANES*528-1:0] lane_target, lane_mask;
    logic [263:0]             arr_wdata, arr_wen, arr_rdata, rdata;

    wve_pulse_gather #(.NUM_LANES(NUM_LANES)) dut (
        .clk(clk), .rst_n(rst_n), .sel_lane(sel_lane), .sel_beat(sel_beat),
        .lane_target(lane_target), .lane_mask(lane_mask),
        .arr_wdata(arr_wdata), .arr_wen(arr_wen), .arr_rdata(arr_rdata), .rdata(rdata)
    );

    int errors = 0;
    int pulses = 0;
    int idles = 0;

    // Select history: lane (-1 = none) and beat per cycle
    int   sel_hist  [$];
    bit   beat_hist [$];
    logic [263:0] rdata_prev;

    function automatic logic [263:0] pick(input logic [NUM_LANES*528-1:0] bus, input int lane, input bit beat);
        if (lane < 0) return '0;
        return bus[528*lane + 264*beat +: 264];
    endfunction

    initial begin
        int n_cycles;
        int lane;
        logic [263:0] want_wdata, want_wen;
        if (!$value$plusargs("cycles=%d", n_cycles)) n_cycles = 3000;
        sel_lane = '0;
        sel_beat = 1'b0;
        lane_target = '0;
        lane_mask = '0;
        arr_rdata = '0;
        #2;
        if (arr_wdata !== '0 || arr_wen !== '0) begin
            $error("array data pins not zero in reset");
            errors++;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("gather_tb: NUM_LANES=%0d, %0d cycles", NUM_LANES, n_cycles);
        for (int c = 0; c < n_cycles; c++) begin
            // Drive a new grant and new lane data
            lane = ($urandom % 4 == 0) ? -1 : int'($urandom % NUM_LANES);
            sel_lane = (lane < 0) ? '0 : (NUM_LANES'(1) << lane);
            sel_beat = $urandom;
            for (int i = 0; i < NUM_LANES * 528; i += 32) begin
                lane_target[i +: 32] = $urandom;
                lane_mask[i +: 32] = $urandom;
            end
            for (int i = 0; i < 264; i += 8) arr_rdata[i +: 8] = $urandom;
            sel_hist.push_back(lane);
            beat_hist.push_back(sel_beat);
            if (sel_hist.size() > 2) begin
                void'(sel_hist.pop_front());
                void'(beat_hist.pop_front());
            end
            // Check the pins against the grant of two cycles ago
            #2;
            if (c >= 2) begin
                if (arr_wdata !== want_wdata || arr_wen !== want_wen) begin
                    $error("cycle %0d: array data pins differ", c);
                    errors++;
                end
                if (rdata !== rdata_prev) begin
                    $error("cycle %0d: read pin register differs", c);
                    errors++;
                end
            end
            // Compute the next cycle's pins from the last grant and this cycle's lane data
            if (sel_hist.size() == 2) begin
                want_wdata = pick(lane_target, sel_hist[0], beat_hist[0]);
                want_wen = pick(lane_mask, sel_hist[0], beat_hist[0]);
                if (sel_hist[0] < 0) idles++; else pulses++;
            end
            rdata_prev = arr_rdata;
            @(negedge clk);
        end
        $display("gather_tb: %0d beats and %0d idle slots checked", pulses, idles);
        if (errors == 0 && pulses > 0)
            $display("gather_tb: PASS");
        else
            $fatal(1, "gather_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
