// Control smoke testbench
`timescale 1ns/1ps

module ctrl_smoke_tb #(
    parameter NUM_LANES = 8
);

    localparam RD_LAT     = 4;
    localparam PULSE_TIME = 30;

    // Clocks and resets
    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b1;
    reg hresetn = 1'b1;

    always #4.6295 clk = ~clk;
    always #10 hclk = ~hclk;

    // Bridge and AHB drivers
    reg          br_wr_valid = 1'b0;
    reg          br_wr_last = 1'b0;
    reg  [15:0]  br_wr_addr = 16'd0;
    reg  [255:0] br_wr_data = 256'd0;
    wire         br_wr_ready;
    reg          br_rd_valid = 1'b0;
    reg  [15:0]  br_rd_addr = 16'd0;
    wire         br_rd_ready;
    wire         br_rsp_valid, br_rsp_last;
    wire [255:0] br_rsp_data;

    reg          ahb_hsel = 1'b0;
    reg  [11:0]  ahb_haddr = 12'd0;
    reg  [1:0]   ahb_htrans = 2'd0;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize = 3'd2;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout, ahb_hresp, irq;

    // Array port
    wire         arr_cmd_valid;
    wire [1:0]   arr_cmd;
    wire [3:0]   arr_bank;
    wire [11:0]  arr_row;
    wire         arr_beat;
    wire [7:0]   arr_set_amp, arr_reset_amp;
    wire         arr_cancel;
    wire [3:0]   arr_cancel_bank;
    reg  [15:0]  arr_bank_busy;
    reg          arr_rvalid = 1'b0;
    reg  [263:0] arr_rdata = 264'd0;
    wire [263:0] arr_wdata, arr_wen;
    wire [31:0]  scan_out;

    wve #(.NUM_LANES(NUM_LANES)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .br_wr_valid     (br_wr_valid),
        .br_wr_ready     (br_wr_ready),
        .br_wr_last      (br_wr_last),
        .br_wr_addr      (br_wr_addr),
        .br_wr_data      (br_wr_data),
        .br_rd_valid     (br_rd_valid),
        .br_rd_ready     (br_rd_ready),
        .br_rd_addr      (br_rd_addr),
        .br_rsp_valid    (br_rsp_valid),
        .br_rsp_last     (br_rsp_last),
        .br_rsp_data     (br_rsp_data),
        .arr_cmd_valid   (arr_cmd_valid),
        .arr_cmd         (arr_cmd),
        .arr_bank        (arr_bank),
        .arr_row         (arr_row),
        .arr_beat        (arr_beat),
        .arr_set_amp     (arr_set_amp),
        .arr_reset_amp   (arr_reset_amp),
        .arr_cancel      (arr_cancel),
        .arr_cancel_bank (arr_cancel_bank),
        .arr_bank_busy   (arr_bank_busy),
        .arr_rvalid      (arr_rvalid),
        .arr_wdata       (arr_wdata),
        .arr_wen         (arr_wen),
        .arr_rdata       (arr_rdata),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .irq             (irq),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (32'd0),
        .scan_out        (scan_out)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            $display("[%0d] FAIL %0s", cycle, what);
        end
    endtask

    // Array model: stored beats, pass iteration per line, busy banks
    reg  [263:0] mem [0:131071];
    reg  [3:0]   pulses [0:65535];
    reg          unverified [0:65535];
    integer      busy_count [0:15];
    reg          half_valid [0:15];
    reg  [11:0]  half_row [0:15];
    reg  [263:0] half_wdata [0:15];
    reg  [263:0] half_wen [0:15];
    reg  [11:0]  run_row [0:15];
    reg  [527:0] run_wdata [0:15];
    reg  [527:0] run_wen [0:15];
    reg  [3:0]   pass_at [0:65535];
    reg  [15:0]  hold_busy = 16'd0;
    reg  [RD_LAT-2:0]  rd_pipe = 0;
    reg  [263:0] rd_data [0:RD_LAT-2];
    integer      pulse_count = 0;
    integer      cancel_count = 0;
    integer      read_count = 0;
    integer      b, m;

    // Start contents: random coded words
    initial begin
        for (m = 0; m < 131072; m = m + 1)
            mem[m] = {$random, $random, $random, $random, $random, $random, $random, $random, $random};
        for (m = 0; m < 65536; m = m + 1) begin
            pulses[m]     = 4'd0;
            unverified[m] = 1'b0;
            pass_at[m]    = 4'd1 + m[1:0];
        end
        for (b = 0; b < 16; b = b + 1) begin
            busy_count[b] = 0;
            half_valid[b] = 1'b0;
        end
        arr_bank_busy = 16'd0;
    end

    wire [15:0] cmd_line = {arr_row, arr_bank};

    reg half_any;
    reg [3:0] half_bank;

    always @(posedge clk) begin
        half_any = 1'b0;
        half_bank = 4'd0;
        for (b = 0; b < 16; b = b + 1)
            if (half_valid[b]) begin
                half_any  = 1'b1;
                half_bank = b[3:0];
            end

        // pulses finishing
        for (b = 0; b < 16; b = b + 1) begin
            if (busy_count[b] == 1) begin
                m = {run_row[b], b[3:0]};
                pulses[m] = pulses[m] + 4'd1;
                unverified[m] = 1'b1;
                if (pulses[m] >= pass_at[m]) begin
                    mem[{m[15:0], 1'b0}] = (mem[{m[15:0], 1'b0}] & ~run_wen[b][263:0]) |
                                           (run_wdata[b][263:0] & run_wen[b][263:0]);
                    mem[{m[15:0], 1'b1}] = (mem[{m[15:0], 1'b1}] & ~run_wen[b][527:264]) |
                                           (run_wdata[b][527:264] & run_wen[b][527:264]);
                end
            end
            if (busy_count[b] > 0)
                busy_count[b] = busy_count[b] - 1;
        end

        // read pipeline
        rd_pipe <= {rd_pipe[RD_LAT-3:0], arr_cmd_valid & (arr_cmd == 2'b01)};
        rd_data[0] <= mem[{cmd_line, arr_beat}];
        for (m = 1; m < RD_LAT - 1; m = m + 1)
            rd_data[m] <= rd_data[m-1];
        arr_rvalid <= rd_pipe[RD_LAT-2];
        arr_rdata  <= rd_data[RD_LAT-2];

        // a half-sent pulse is followed by its beat 1 or by a cancel
        if (half_any && !arr_cancel &&
            !(arr_cmd_valid && arr_cmd == 2'b10 && arr_beat && arr_bank == half_bank))
            fail("pulse beats not back to back");

        // cancel
        if (arr_cancel) begin
            cancel_count = cancel_count + 1;
            if (busy_count[arr_cancel_bank] > 0)
                busy_count[arr_cancel_bank] = 0;
            else if (half_valid[arr_cancel_bank])
                half_valid[arr_cancel_bank] = 1'b0;
            else
                fail("cancel to a bank with no pulse");
        end

        // commands
        if (arr_cmd_valid) begin
            if (arr_bank_busy[arr_bank])
                fail("command to a busy bank");
            if (arr_cmd == 2'b01) begin
                read_count = read_count + 1;
                if (half_valid[arr_bank])
                    fail("read between pulse beats");
                if (arr_beat)
                    unverified[cmd_line] = 1'b0;
            end else if (arr_cmd == 2'b10) begin
                if (!arr_beat) begin
                    if (half_valid[arr_bank])
                        fail("pulse beat 0 twice");
                    half_valid[arr_bank] = 1'b1;
                    half_row[arr_bank]   = arr_row;
                    half_wdata[arr_bank] = arr_wdata;
                    half_wen[arr_bank]   = arr_wen;
                end else begin
                    if (!half_valid[arr_bank] || half_row[arr_bank] != arr_row)
                        fail("pulse beat 1 without its beat 0");
                    if (unverified[cmd_line])
                        fail("second pulse start_count a verify read");
                    half_valid[arr_bank] = 1'b0;
                    run_row[arr_bank]    = arr_row;
                    run_wdata[arr_bank]  = {arr_wdata, half_wdata[arr_bank]};
                    run_wen[arr_bank]    = {arr_wen, half_wen[arr_bank]};
                    busy_count[arr_bank] = PULSE_TIME + 1;
                    pulse_count = pulse_count + 1;
                end
            end else begin
                fail("bad command code");
            end
        end

        for (b = 0; b < 16; b = b + 1)
            arr_bank_busy[b] <= (busy_count[b] > 1) | hold_busy[b];
    end

    // Gaps between pulses of one line with no cancel in between
    integer last_pulse [0:65535];
    integer gap_min = 1000000;
    integer gap_max = 0;

    initial
        for (m = 0; m < 65536; m = m + 1)
            last_pulse[m] = -1;

    always @(posedge clk) begin
        if (arr_cancel)
            for (m = 0; m < 4096; m = m + 1)
                last_pulse[{m[11:0], arr_cancel_bank}] = -1;
        if (arr_cmd_valid && arr_cmd == 2'b10 && !arr_beat) begin
            if (last_pulse[cmd_line] >= 0) begin
                if (cycle - last_pulse[cmd_line] < gap_min)
                    gap_min = cycle - last_pulse[cmd_line];
                if (cycle - last_pulse[cmd_line] > gap_max)
                    gap_max = cycle - last_pulse[cmd_line];
            end
            last_pulse[cmd_line] = cycle;
        end
    end

    // Release-to-release loop of each lane, and released lines
    integer last_release [0:NUM_LANES-1];
    integer release_cycle [0:255];
    integer loop_max = 0;
    integer released = 0;
    integer ln;

    initial
        for (ln = 0; ln < NUM_LANES; ln = ln + 1)
            last_release[ln] = -1;

    always @(posedge clk)
        for (ln = 0; ln < NUM_LANES; ln = ln + 1)
            if (dut.lane_release[ln]) begin
                release_cycle[released % 256] = cycle;
                released = released + 1;
                if (last_release[ln] >= 0 && loop_on && cycle - last_release[ln] > loop_max)
                    loop_max = cycle - last_release[ln];
                last_release[ln] = cycle;
            end

    reg loop_on = 1'b0;

    // Completed responses
    integer rsp_done = 0;
    integer rsp_cycle [0:1023];

    always @(negedge clk)
        if (br_rsp_valid && br_rsp_last) begin
            rsp_cycle[rsp_done % 1024] = cycle;
            rsp_done = rsp_done + 1;
        end

    // Logical line contents: what a read must return
    reg [511:0] gold [0:65535];

    function [511:0] decode;
        input [527:0] coded;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                decode[32*k +: 32] = coded[33*k +: 32] ^ {32{coded[33*k + 32]}};
        end
    endfunction

    initial begin
        #1;
        for (m = 0; m < 65536; m = m + 1)
            gold[m] = decode({mem[2*m + 1], mem[2*m]});
    end

    // Expected responses, in request order
    reg [511:0] expect_q [0:63];
    reg [15:0]  expect_a [0:63];
    integer     exp_wr = 0;
    integer     exp_rd = 0;
    reg         rsp_second = 1'b0;

    // Sample the bridge transfers at each edge
    reg         rd_fire = 1'b0;
    reg  [15:0] rd_fire_addr = 16'd0;
    reg         wr_beat0_seen = 1'b0;
    reg         wr_ready_seen = 1'b0;
    reg         wr_fire0 = 1'b0;
    reg         wr_fire1 = 1'b0;

    always @(posedge clk) begin
        rd_fire       <= br_rd_valid & br_rd_ready;
        rd_fire_addr  <= br_rd_addr;
        wr_beat0_seen <= br_wr_valid & ~br_wr_last;
        wr_ready_seen <= br_wr_ready;
        wr_fire0      <= br_wr_valid & br_wr_ready & ~br_wr_last;
        wr_fire1      <= br_wr_valid & br_wr_ready & br_wr_last;
    end

    // Order a write at the edge that raises br_wr_ready for its beat 0, then take the reads
    // registered at that edge, so that they return the new line
    reg [511:0] wr_line = 512'd0;
    reg [15:0]  wr_line_addr = 16'd0;
    integer     order_cycle = -1;
    integer     order_count = 0;
    integer     last_read_cycle = -1;
    reg [15:0]  last_read_addr = 16'd0;
    integer     rd_at_order = 0;
    integer     rd_before_order = 0;
    integer     beat1_cycle = -1;

    always @(negedge clk) begin
        if (br_wr_ready && !wr_ready_seen && wr_beat0_seen) begin
            gold[wr_line_addr] = wr_line;
            order_cycle = cycle;
            order_count = order_count + 1;
            if (last_read_cycle == cycle - 1 && last_read_addr == wr_line_addr)
                rd_before_order = rd_before_order + 1;
        end
        if (wr_fire1)
            beat1_cycle = cycle;
        if (rd_fire) begin
            expect_q[exp_wr % 64] = gold[rd_fire_addr];
            expect_a[exp_wr % 64] = rd_fire_addr;
            exp_wr = exp_wr + 1;
            last_read_cycle = cycle;
            last_read_addr  = rd_fire_addr;
            if (order_cycle == cycle && rd_fire_addr == wr_line_addr)
                rd_at_order = rd_at_order + 1;
        end
    end

    // Line-buffer fills done, per entry
    integer fill_cycle [0:63];

    initial
        for (m = 0; m < 64; m = m + 1)
            fill_cycle[m] = -1;

    always @(negedge clk)
        if (dut.wr_fill_done)
            fill_cycle[dut.wr_fill_index] = cycle;

    // br_rd_ready low cycles while a write waits at the port
    integer rd_held = 0;

    always @(negedge clk)
        if (br_wr_valid && !br_wr_ready && !br_rd_ready)
            rd_held = rd_held + 1;

    always @(negedge clk) begin
        if (br_rsp_valid) begin
            checks = checks + 1;
            if (exp_rd == exp_wr) begin
                fail("response with no read waiting");
            end else begin
                if (br_rsp_data !== expect_q[exp_rd % 64][256*rsp_second +: 256]) begin
                    $display("[%0d] FAIL read %h beat %0d: got %h expected %h", cycle, expect_a[exp_rd % 64],
                             rsp_second, br_rsp_data, expect_q[exp_rd % 64][256*rsp_second +: 256]);
                    errors = errors + 1;
                end
                if (br_rsp_last !== rsp_second)
                    fail("br_rsp_last on the wrong beat");
                if (rsp_second)
                    exp_rd = exp_rd + 1;
                rsp_second = ~rsp_second;
            end
        end else if (rsp_second) begin
            fail("response beats not back to back");
        end
    end

    // Bridge write of one line, presented from now until beat 1 is about to transfer
    integer present_cycle = 0;

    task write_present;
        input [15:0]  addr;
        input [511:0] data;
        begin
            present_cycle = cycle;
            wr_line       = data;
            wr_line_addr  = addr;
            br_wr_valid   = 1'b1;
            br_wr_addr    = addr;
            br_wr_data    = data[255:0];
            br_wr_last    = 1'b0;
            while (!br_wr_ready) @(negedge clk);
            @(negedge clk);
            br_wr_data = data[511:256];
            br_wr_last = 1'b1;
            while (!br_wr_ready) @(negedge clk);
        end
    endtask

    task write_line;
        input [15:0]  addr;
        input [511:0] data;
        begin
            @(negedge clk);
            write_present(addr, data);
            @(negedge clk);
            br_wr_valid = 1'b0;
            br_wr_last  = 1'b0;
        end
    endtask

    // Bridge read request of one line, from the next falling edge or from now
    task read_line;
        input [15:0] addr;
        begin
            @(negedge clk);
            read_now(addr);
        end
    endtask

    task read_now;
        input [15:0] addr;
        begin
            br_rd_valid = 1'b1;
            br_rd_addr  = addr;
            while (!br_rd_ready) @(negedge clk);
            @(negedge clk);
            br_rd_valid = 1'b0;
        end
    endtask

    // Reads of one line with valid held, from the next falling edge
    integer burst_end = 0;

    task read_burst;
        input [15:0] addr;
        input integer count;
        integer       k;
        begin
            @(negedge clk);
            br_rd_valid = 1'b1;
            br_rd_addr  = addr;
            for (k = 0; k < count; k = k + 1) begin
                while (!br_rd_ready) @(negedge clk);
                @(negedge clk);
            end
            br_rd_valid = 1'b0;
            burst_end   = cycle;
        end
    endtask

    task wait_responses;
        begin
            while (exp_rd != exp_wr || rsp_second) @(negedge clk);
        end
    endtask

    // Back-to-back reads with valid held, one new address per accepted cycle
    task read_stream;
        input [15:0] base;
        input integer count;
        integer       k;
        integer       first_done;
        integer       first_cycle;
        begin
            first_done = rsp_done;
            @(negedge clk);
            for (k = 0; k < count; k = k + 1) begin
                br_rd_valid = 1'b1;
                br_rd_addr  = base + k[15:0];
                while (!br_rd_ready) @(negedge clk);
                @(negedge clk);
            end
            br_rd_valid = 1'b0;
            while (rsp_done < first_done + count) @(negedge clk);
            first_cycle = rsp_cycle[(first_done + count - 1) % 1024] - rsp_cycle[first_done % 1024];
            checks = checks + 1;
            $display("[%0d] %0d streamed reads: %0d cycles from the first response to the last", cycle, count,
                     first_cycle);
            if (first_cycle > 2 * (count - 1))
                fail("read stream slower than one line per 2 cycles");
        end
    endtask

    // AHB access
    task ahb_access;
        input         write;
        input  [11:0] addr;
        input  [31:0] wdata;
        output [31:0] rdata;
        begin
            @(negedge hclk);
            while (!ahb_hreadyout) @(negedge hclk);
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = addr;
            ahb_hwrite = write;
            @(negedge hclk);
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = wdata;
            while (!ahb_hreadyout) @(negedge hclk);
            rdata = ahb_hrdata;
            if (ahb_hresp)
                fail("AHB error response");
        end
    endtask

    function [511:0] random_line;
        input integer seed;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                random_line[32*k +: 32] = $random;
        end
    endfunction

    // Wait until the engine has no line in flight
    task wait_lines;
        input [31:0] count;
        reg   [31:0] value;
        integer      tries;
        begin
            value = 0;
            tries = 0;
            while (value < count && tries < 400) begin
                repeat (20) @(posedge hclk);
                ahb_access(1'b0, 12'h024, 32'd0, value);
                tries = tries + 1;
            end
            $display("[%0d] LINES = %0d (expected %0d)", cycle, value, count);
            checks = checks + 1;
            if (value != count)
                fail("released line count");
        end
    endtask

    // Bank of a pulse being decided in this cycle
    integer   sl;
    reg [3:0] decide_bank;

    always @(*) begin
        decide_bank = 4'd0;
        for (sl = 0; sl < NUM_LANES; sl = sl + 1)
            if (dut.sel_lane[sl] && !dut.sel_beat)
                decide_bank = dut.lane_load[sl] ? dut.stg_addr[3:0] : dut.lane_bank[4*sl +: 4];
    end

    // Write a line, then read another line of its bank k cycles after its first pulse decision
    task offset_read;
        input integer k;
        input [15:0]  addr;
        input [15:0]  miss_addr;
        input         cancel_expected;
        integer       start_count;
        begin
            pass_at[addr] = 4'd2;
            write_line(addr, random_line(k));
            @(negedge clk);
            while (!((dut.sel_lane != 0) && !dut.sel_beat && (decide_bank == addr[3:0])))
                @(negedge clk);
            start_count = cancel_count;
            repeat (k) @(negedge clk);
            read_now(miss_addr);
            repeat (10) @(negedge clk);
            checks = checks + 1;
            $display("[%0d] read %h registered %0d edges after the grant: %0d cancel", cycle, miss_addr, k,
                     cancel_count - start_count);
            if ((cancel_count - start_count) != ((cancel_expected && k != 0) ? 1 : 0))
                fail("cancel count at an offset");
        end
    endtask

    reg [31:0] rvalue;
    reg [511:0] line;
    integer     r;
    integer     w;

    // Assert the resets only once the synchronizers show them released, so that the
    // falling edge also reaches registers behind clock gates
    initial begin
        repeat (5) @(posedge hclk);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (20) @(posedge clk);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        repeat (10) @(posedge clk);

        // Region starts for the regions in use
        $display("[%0d] region table", cycle);
        for (r = 0; r < 4; r = r + 1) begin
            ahb_access(1'b1, 12'h028, r, rvalue);
            ahb_access(1'b1, 12'h02C, 32'h0000_2010 + r, rvalue);
        end
        ahb_access(1'b1, 12'h004, 32'h0004_202E, rvalue);

        // Four lines in four banks, then read them while they program
        $display("[%0d] writes and hit reads", cycle);
        for (r = 0; r < 4; r = r + 1)
            write_line(16'h0010 * r + r, random_line(r));
        for (r = 0; r < 4; r = r + 1)
            read_line(16'h0010 * r + r);

        // Misses to lines never written, some in the busy banks
        $display("[%0d] miss reads", cycle);
        read_line(16'h0105);
        read_line(16'h0200);
        read_line(16'h0301);
        read_line(16'h0406);

        // Same line written twice back to back, then read
        $display("[%0d] same-line rewrite", cycle);
        write_line(16'h0027, random_line(9));
        write_line(16'h0027, random_line(10));
        read_line(16'h0027);

        wait_lines(5);
        checks = checks + 1;
        $display("[%0d] pulse gaps of one line: %0d to %0d cycles", cycle, gap_min, gap_max);
        if (gap_min != 46)
            fail("iteration period with no contention");
        read_stream(16'h0800, 24);

        // Programmed lines read back from the array
        $display("[%0d] read back after release", cycle);
        for (r = 0; r < 4; r = r + 1)
            read_line(16'h0010 * r + r);
        read_line(16'h0027);

        // A line that never passes is logged after ITER_LIMIT iterations
        $display("[%0d] exhausted line", cycle);
        pass_at[16'h0038] = 4'd15;
        write_line(16'h0038, random_line(11));
        wait_lines(6);
        ahb_access(1'b0, 12'h01C, 32'd0, rvalue);
        checks = checks + 1;
        if (rvalue[8:0] != 9'd1)
            fail("log entry count");
        ahb_access(1'b0, 12'h400, 32'd0, rvalue);
        $display("[%0d] log entry %h", cycle, rvalue);
        checks = checks + 1;
        if (rvalue[15:0] != 16'h0038 || rvalue[19:16] != 4'd4)
            fail("log entry contents");

        // Steady write stream of lines that pass on their 4th iteration
        $display("[%0d] write stream", cycle);
        r = released;
        for (w = 0; w < 96; w = w + 1) begin
            if (w == 16) begin
                for (ln = 0; ln < NUM_LANES; ln = ln + 1)
                    last_release[ln] = -1;
                loop_on = 1'b1;
            end
            pass_at[16'h1000 + w[15:0] * 16'h0011] = 4'd4;
            write_line(16'h1000 + w[15:0] * 16'h0011, random_line(w));
        end
        while (released < r + 96) @(posedge clk);
        loop_on = 1'b0;
        checks = checks + 2;
        $display("[%0d] longest release-to-release loop of a lane: %0d cycles", cycle, loop_max);
        $display("[%0d] releases %0d to %0d: %0d cycles, lanes x cycles per line = %0d", cycle, r + 24, r + 88,
                 release_cycle[(r + 88) % 256] - release_cycle[(r + 24) % 256],
                 NUM_LANES * (release_cycle[(r + 88) % 256] - release_cycle[(r + 24) % 256]) / 64);
        if (NUM_LANES * (release_cycle[(r + 88) % 256] - release_cycle[(r + 24) % 256]) > 192 * 64)
            fail("sustained write slower than the 192-cycle loop");
        if (loop_max > 250)
            fail("lane loop over 250 cycles");

        // Miss reads at each offset from a pulse grant to the same bank, and one hit
        $display("[%0d] cancel offsets", cycle);
        offset_read(0, 16'h0104, 16'h0504, 1'b0);
        offset_read(1, 16'h0114, 16'h0514, 1'b1);
        offset_read(2, 16'h0124, 16'h0524, 1'b1);
        offset_read(3, 16'h0134, 16'h0534, 1'b1);
        offset_read(12, 16'h0144, 16'h0544, 1'b1);
        offset_read(1, 16'h0154, 16'h0154, 1'b0);
        wait_lines(108);
        for (r = 0; r < 6; r = r + 1)
            read_line(16'h0104 + 16'h0010 * r);
        wait_responses;

        // Fresh entry: reads of the line registered at each edge around the order point
        $display("[%0d] write order point, fresh entry", cycle);
        rd_at_order     = 0;
        rd_before_order = 0;
        fork
            write_line(16'h0039, random_line(20));
            read_burst(16'h0039, 5);
        join
        wait_responses;
        checks = checks + 1;
        $display("[%0d] ordered %0d edges after the address, reads at the order edge %0d, one edge before %0d",
                 cycle, order_cycle - present_cycle - 1, rd_at_order, rd_before_order);
        if (rd_at_order != 1 || rd_before_order != 1)
            fail("fresh entry: no read at or just before the order edge");

        // Replacement in place, the pre-read held back by a busy bank, read at the order edge
        $display("[%0d] write order point, replacement", cycle);
        hold_busy[10] = 1'b1;
        hold_busy[11] = 1'b1;
        write_line(16'h004A, random_line(21));
        repeat (8) @(negedge clk);
        rd_at_order = 0;
        fork
            write_line(16'h004A, random_line(22));
            begin
                repeat (2) @(negedge clk);
                read_burst(16'h004A, 2);
            end
        join
        wait_responses;
        checks = checks + 1;
        $display("[%0d] ordered %0d edges after the address, reads at the order edge %0d", cycle,
                 order_cycle - present_cycle - 1, rd_at_order);
        if (rd_at_order != 1 || order_cycle - present_cycle != 3)
            fail("replacement: no read at the order edge");

        // A hit registered one edge before the order point holds the write, and the read
        // stream is held until the write proceeds
        $display("[%0d] hit one edge before the order point", cycle);
        w = order_count;
        fork
            write_line(16'h004A, random_line(23));
            read_burst(16'h004A, 12);
        join
        wait_responses;
        checks = checks + 1;
        $display("[%0d] ordered %0d edges after the address", cycle, order_cycle - present_cycle - 1);
        if (order_count != w + 1 || order_cycle - present_cycle <= 3)
            fail("write not held by the earlier hit");

        // Continuous reads of the line with a write presented among them
        $display("[%0d] read stream against a same-line write", cycle);
        rd_held = 0;
        w = order_count;
        fork
            read_burst(16'h004A, 60);
            begin
                repeat (12) @(negedge clk);
                write_line(16'h004A, random_line(24));
            end
        join
        wait_responses;
        checks = checks + 2;
        $display("[%0d] write held %0d edges, %0d with br_rd_ready low; stream ended %0d edges after the order",
                 cycle, order_cycle - present_cycle - 3, rd_held, burst_end - order_cycle);
        if (order_count != w + 1 || burst_end <= order_cycle)
            fail("read stream kept the write out");
        if (order_cycle - present_cycle - 3 > 60)
            fail("write held longer than the queued reads");

        // Same line twice back to back: the second waits for the first's fill
        $display("[%0d] same line back to back", cycle);
        @(negedge clk);
        write_present(16'h005B, random_line(25));
        @(negedge clk);
        r = dut.u_host_wr.line_entry;
        write_present(16'h005B, random_line(26));
        w = beat1_cycle;
        @(negedge clk);
        br_wr_valid = 1'b0;
        br_wr_last  = 1'b0;
        checks = checks + 1;
        $display("[%0d] first beat 1 at %0d, its fill done at %0d, second ordered at %0d", cycle, w,
                 fill_cycle[r], order_cycle);
        // The lookup that lets the second line proceed comes after the filling bit clears
        if (fill_cycle[r] <= w || order_cycle < fill_cycle[r] + 3)
            fail("second line ordered before the first's fill");
        read_line(16'h005B);
        wait_responses;

        hold_busy = 16'd0;
        wait_lines(111);
        read_line(16'h0039);
        read_line(16'h004A);
        read_line(16'h005B);
        ahb_access(1'b0, 12'h01C, 32'd0, rvalue);
        checks = checks + 1;
        if (rvalue[8:0] != 9'd1)
            fail("log entry count after the same-line writes");

        repeat (40) @(posedge clk);
        checks = checks + 1;
        if (exp_rd != exp_wr)
            fail("reads left unanswered");
        $display("[%0d] %0d pulses, %0d array reads, %0d cancels, %0d checks, %0d errors",
                 cycle, pulse_count, read_count, cancel_count, checks, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("[%0d] FAIL watchdog", cycle);
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
