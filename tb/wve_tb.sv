// Write-verify engine testbench

`timescale 1ns/1ps

`include "wve_tb_pkg.sv"
`include "wve_array_model.sv"
`include "wve_bridge_driver.sv"
`include "wve_ahb_driver.sv"

module wve_tb;

  import wve_tb_pkg::*;

  // The engine is built with its default NUM_LANES, which is this value
  localparam int LANES = 8;

  localparam int EV_READ  = 0;
  localparam int EV_BEAT0 = 1;
  localparam int EV_BEAT1 = 2;
  localparam int EV_HALF  = 3;
  localparam int EV_ABORT = 4;
  localparam int EV_DONE  = 5;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HRESET_RELEASE = 3.0;

  // Clocks and resets
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  real    clk_period;
  real    hclk_phase;
  string  test;
  int     seed;
  longint watchdog_limit;

  // Bridge
  logic         br_wr_valid;
  logic         br_wr_ready;
  logic         br_wr_last;
  logic [15:0]  br_wr_addr;
  logic [255:0] br_wr_data;
  logic         br_rd_valid;
  logic         br_rd_ready;
  logic [15:0]  br_rd_addr;
  logic         br_rsp_valid;
  logic         br_rsp_last;
  logic [255:0] br_rsp_data;

  // Array
  logic         arr_cmd_valid;
  logic [1:0]   arr_cmd;
  logic [3:0]   arr_bank;
  logic [11:0]  arr_row;
  logic         arr_beat;
  logic [7:0]   arr_set_amp;
  logic [7:0]   arr_reset_amp;
  logic         arr_cancel;
  logic [3:0]   arr_cancel_bank;
  logic [15:0]  arr_bank_busy;
  logic         arr_rvalid;
  logic [263:0] arr_wdata;
  logic [263:0] arr_wen;
  logic [263:0] arr_rdata;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  // Scan, held in functional mode
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  wve dut (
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
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  wve_array_model array (
    .clk             (clk),
    .rst_n           (rst_n),
    .arr_cmd_valid   (arr_cmd_valid),
    .arr_cmd         (arr_cmd),
    .arr_bank        (arr_bank),
    .arr_row         (arr_row),
    .arr_beat        (arr_beat),
    .arr_set_amp     (arr_set_amp),
    .arr_reset_amp   (arr_reset_amp),
    .arr_cancel      (arr_cancel),
    .arr_cancel_bank (arr_cancel_bank),
    .arr_wdata       (arr_wdata),
    .arr_wen         (arr_wen),
    .arr_bank_busy   (arr_bank_busy),
    .arr_rvalid      (arr_rvalid),
    .arr_rdata       (arr_rdata)
  );

  wve_bridge_driver bridge (
    .clk          (clk),
    .rst_n        (rst_n),
    .br_wr_valid  (br_wr_valid),
    .br_wr_last   (br_wr_last),
    .br_wr_addr   (br_wr_addr),
    .br_wr_data   (br_wr_data),
    .br_wr_ready  (br_wr_ready),
    .br_rd_valid  (br_rd_valid),
    .br_rd_addr   (br_rd_addr),
    .br_rd_ready  (br_rd_ready),
    .br_rsp_valid (br_rsp_valid),
    .br_rsp_last  (br_rsp_last),
    .br_rsp_data  (br_rsp_data)
  );

  wve_ahb_driver ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // The engine is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  initial begin
    clk = 1'b0;
    #1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Reset edges, for judging the first accesses after them
  realtime hclk_rise_time;
  realtime core_asserted_at;
  realtime core_released_at;
  realtime bus_released_at;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(negedge rst_n)
    core_asserted_at = $realtime;

  always @(posedge rst_n)
    core_released_at = $realtime;

  always @(posedge hresetn)
    bus_released_at = $realtime;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Lines that need no pulse are released after a fixed window
  always @(posedge clk)
    if (nopulse_addr.size() != 0)
      settle_nopulse();

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running at edge %0d", test, cycle));
      finish_run();
    end

  // Unknown control outputs once reset has acted
  int unsigned unknown_edges;
  int unsigned unknown_idle_edges;
  bit          clk_reset_seen;
  bit          hclk_reset_seen;

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(br_wr_ready)) names = {names, " br_wr_ready"};
    if ($isunknown(br_rd_ready)) names = {names, " br_rd_ready"};
    if ($isunknown(br_rsp_valid)) names = {names, " br_rsp_valid"};
    if ($isunknown(br_rsp_last)) names = {names, " br_rsp_last"};
    if ($isunknown(arr_cmd_valid)) names = {names, " arr_cmd_valid"};
    if ($isunknown(arr_cancel)) names = {names, " arr_cancel"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown({arr_cmd, arr_bank, arr_row, arr_beat})) names = {names, " arr_cmd/bank/row/beat"};
    if ($isunknown({arr_set_amp, arr_reset_amp})) names = {names, " arr_*_amp"};
    if ($isunknown(arr_wen)) names = {names, " arr_wen"};
    if ($isunknown(arr_wdata)) names = {names, " arr_wdata"};
    if ($isunknown(arr_cancel_bank)) names = {names, " arr_cancel_bank"};
    if ($isunknown(br_rsp_data)) names = {names, " br_rsp_data"};
    return names;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      clk_reset_seen = 1;
    if (clk_reset_seen) begin
      if ($isunknown({br_wr_ready, br_rd_ready, br_rsp_valid, br_rsp_last, arr_cmd_valid, arr_cancel, scan_out}) ||
          (arr_cmd_valid === 1'b1 && $isunknown({arr_cmd, arr_bank, arr_row, arr_beat})) ||
          (arr_cmd_valid === 1'b1 && arr_cmd === 2'b10 && $isunknown({arr_set_amp, arr_reset_amp, arr_wen, arr_wdata})) ||
          (arr_cancel === 1'b1 && $isunknown(arr_cancel_bank)) ||
          (br_rsp_valid === 1'b1 && $isunknown(br_rsp_data))) begin
        if (unknown_edges < 5)
          fail($sformatf("unknown control output at edge %0d: %s", cycle, unknown_names()));
        unknown_edges++;
      end
      if (arr_cmd_valid === 1'b0 && $isunknown({arr_cmd, arr_bank, arr_row, arr_beat, arr_cancel_bank}))
        unknown_idle_edges++;
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      hclk_reset_seen = 1;
    if (hclk_reset_seen && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      if (unknown_edges < 5)
        fail($sformatf("unknown AHB or irq output at hclk edge %0d", ahb.hcycle));
      unknown_edges++;
    end
  end

  // Port trace for debugging
  int trace_limit;

  always @(posedge clk) begin
    if (trace_limit > 0 && cycle < trace_limit) begin
      if (br_wr_valid === 1'b1)
        $display("%0d wr valid last=%0b addr=%04h ready=%0b", cycle, br_wr_last, br_wr_addr, br_wr_ready);
      if (br_rd_valid === 1'b1)
        $display("%0d rd valid addr=%04h ready=%0b", cycle, br_rd_addr, br_rd_ready);
      if (br_rsp_valid === 1'b1)
        $display("%0d rsp last=%0b", cycle, br_rsp_last);
      if (arr_cmd_valid === 1'b1)
        $display("%0d arr cmd=%b bank=%0d row=%03h beat=%0b amp=%02h/%02h wen=%0d", cycle, arr_cmd, arr_bank, arr_row,
                 arr_beat, arr_set_amp, arr_reset_amp, $countones(arr_wen));
      if (arr_cancel === 1'b1)
        $display("%0d arr cancel bank=%0d", cycle, arr_cancel_bank);
      if (arr_rvalid === 1'b1)
        $display("%0d arr rvalid", cycle);
    end
  end

  always @(posedge hclk)
    if (trace_limit > 0 && cycle < trace_limit)
      $display("%0d/h%0d ahb sel=%0b trans=%b addr=%03h write=%0b wdata=%08h | readyout=%0b resp=%0b rdata=%08h rst=%0b/%0b",
               cycle, ahb.hcycle, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp,
               ahb_hrdata, rst_n, hresetn);

  // Run end
  function automatic void finish_run();
    if (finished)
      return;
    if (unknown_idle_edges != 0)
      $display("note: command fields unknown while arr_cmd_valid is low on %0d edges", unknown_idle_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Common tasks

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_accepted(int count, int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (bridge.writes_accepted < count && cycle < limit)
      @(posedge clk);
    if (bridge.writes_accepted < count)
      fail($sformatf("%s: write not accepted within %0d cycles", what, timeout));
  endtask

  task automatic wait_releases(int count, int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (releases < count && cycle < limit)
      @(posedge clk);
    check(releases >= count, $sformatf("%s: %0d of %0d lines released within %0d cycles", what, releases, count,
                                       timeout));
  endtask

  task automatic wait_idle(int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (!(bridge.idle() && in_flight == 0 && array.idle()) && cycle < limit)
      @(posedge clk);
    check(bridge.idle() && in_flight == 0 && array.idle(),
          $sformatf("%s: engine idle within %0d cycles (%0d lines in flight, %0d writes and %0d reads waiting)",
                    what, timeout, in_flight, bridge.writes_waiting(), bridge.reads_waiting()));
    wait_cycles(30);
  endtask

  task automatic wait_event(input int kind, input int addr, input longint after_edge, input int timeout,
                            output longint at_edge);
    longint limit;
    limit = cycle + timeout;
    while (!array.find_event(kind, addr, after_edge, at_edge) && cycle < limit)
      @(posedge clk);
    if (at_edge < 0)
      fail($sformatf("array event %0d of line %04h not seen within %0d cycles", kind, addr, timeout));
  endtask

  // Core reset, asserted inside a cycle
  task automatic core_reset_for(real length_ns);
    rst_n = 1'b0;
    core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Bus reset, released just after an hclk edge as AHB-Lite requires
  task automatic ahb_reset_for(real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    if ($realtime - hclk_rise_time > HRESET_RELEASE + 0.01) begin
      @(posedge hclk);
      #(HRESET_RELEASE);
    end
    hresetn = 1'b1;
  endtask

  function automatic bit core_low_at(realtime when);
    return core_asserted_at <= when && (core_released_at < core_asserted_at || core_released_at > when);
  endfunction

  function automatic real core_reset_min();
    return 16.0 * clk_period;
  endfunction

  // Register side effects of a completed write
  function automatic void reg_effect(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL: begin
        sh_enable = data[0];
        sh_irq_en_log = data[1];
        sh_irq_en_ovf = data[2];
      end
      REG_LOOP: begin
        sh_iter_period = data[7:0];
        sh_verify_wait = data[15:8];
        sh_iter_limit = iter_limit_of(data[19:16]);
      end
      REG_WEIGHTS: begin
        sh_ws = data[3:0];
        sh_wr = data[11:8];
      end
      REG_AMP_STEP: begin
        sh_set_step = data[7:0];
        sh_reset_step = data[15:8];
      end
      REG_AMP_MAX: begin
        sh_set_max = data[7:0];
        sh_reset_max = data[15:8];
      end
      REG_STATUS: begin
        if (data[0])
          exp_logged = 0;
        if (data[1])
          exp_overflow = 0;
      end
      REG_EQCOUNT: begin
        eq_total = 0;
        eq_uncertain = 0;
      end
      REG_LOG_POP:
        log_pop(data[8:0]);
      REG_REGION_INDEX:
        sh_region_index = data[9:0];
      REG_REGION_DATA: begin
        region_set[sh_region_index] = data[7:0];
        region_reset[sh_region_index] = data[15:8];
      end
      default: ;
    endcase
  endfunction

  // Expected register contents; returns 0 when the bench cannot know them
  function automatic bit reg_model(logic [11:0] addr, output logic [31:0] value);
    int index;
    value = '0;
    case (addr)
      REG_CTRL:
        value = {29'd0, 1'(sh_irq_en_ovf), 1'(sh_irq_en_log), 1'(sh_enable)};
      REG_LOOP:
        value = {12'd0, 4'(sh_iter_limit), 8'(sh_verify_wait), 8'(sh_iter_period)};
      REG_WEIGHTS:
        value = {20'd0, 4'(sh_wr), 4'd0, 4'(sh_ws)};
      REG_AMP_STEP:
        value = {16'd0, 8'(sh_reset_step), 8'(sh_set_step)};
      REG_AMP_MAX:
        value = {16'd0, 8'(sh_reset_max), 8'(sh_set_max)};
      REG_STATUS:
        value = {30'd0, exp_overflow, exp_logged};
      REG_EQCOUNT: begin
        value = eq_total;
        return !eq_uncertain;
      end
      REG_LOG_STATE:
        value = {8'd0, 8'(log_read_index), 7'd0, 9'(log_unread)};
      REG_LINES: begin
        value = releases;
        return !count_uncertain;
      end
      REG_REGION_INDEX:
        value = sh_region_index;
      REG_REGION_DATA: begin
        if (!region_set.exists(sh_region_index))
          return 0;
        value = {16'd0, 8'(region_reset[sh_region_index]), 8'(region_set[sh_region_index])};
      end
      REG_LOG_POP:
        return 0;
      default: begin
        if (addr >= REG_LOG_WINDOW) begin
          index = (addr - REG_LOG_WINDOW) >> 2;
          if (!log_known[index])
            return 0;
          value = log_mem[index];
        end
      end
    endcase
    return 1;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb.access(1'b1, addr, data, 3'd2, 1'b0, rdata, error, aborted);
    if (aborted || error)
      fail($sformatf("register write %03h = %08h: %s", addr, data, aborted ? "aborted" : "ERROR response"));
    else begin
      pass();
      reg_effect(addr, data);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb.access(1'b0, addr, '0, 3'd2, 1'b0, data, error, aborted);
    if (aborted || error)
      fail($sformatf("register read %03h: %s", addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic reg_expect(logic [11:0] addr, string what);
    logic [31:0] seen;
    logic [31:0] wanted;
    bit          known;
    reg_read(addr, seen);
    known = reg_model(addr, wanted);
    if (known)
      check(seen === wanted, $sformatf("%s: register %03h reads %08h, expected %08h", what, addr, seen, wanted));
  endtask

  task automatic reg_expect_value(logic [11:0] addr, logic [31:0] wanted, string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    check(seen === wanted, $sformatf("%s: register %03h reads %08h, expected %08h", what, addr, seen, wanted));
  endtask

  task automatic init_regions(int first, int count);
    if ($test$plusargs("skip_region_init")) begin
      $display("bench: region table left unwritten on purpose");
      return;
    end
    for (int r = first; r < first + count; r++) begin
      reg_write(REG_REGION_INDEX, r);
      reg_write(REG_REGION_DATA, {16'd0, 8'(rand32()), 8'(rand32())});
    end
  endtask

  // Count reads that a reset drops, since they never get a response
  int unsigned reads_dropped;

  always @(negedge rst_n)
    reads_dropped += bridge.expect_first.size();

  // Counters, status and log against what the ports showed
  task automatic final_checks(string what);
    wait_idle(20000, what);
    reg_expect(REG_LINES, {what, " LINES"});
    reg_expect(REG_EQCOUNT, {what, " EQCOUNT"});
    reg_expect(REG_STATUS, {what, " STATUS"});
    reg_expect(REG_LOG_STATE, {what, " LOG_STATE"});
    check(bridge.writes_accepted == bridge.writes_done + bridge.writes_lost,
          $sformatf("%s: %0d writes accepted, %0d completed, %0d lost", what, bridge.writes_accepted,
                    bridge.writes_done, bridge.writes_lost));
    check(bridge.responses == bridge.reads_registered - reads_dropped,
          $sformatf("%s: %0d reads registered, %0d answered, %0d dropped by reset", what, bridge.reads_registered,
                    bridge.responses, reads_dropped));
  endtask

  function automatic int region_line(int region, int index);
    return region * 64 + index;
  endfunction

  // --------------------------------------------------------------------------------------------------------------
  // Workload: sustained writes, lines passing on their fourth iteration

  task automatic test_workload();
    int     total;
    int     first;
    int     last;
    real    mean;
    total = 128;
    init_regions(0, 16);
    $display("workload: %0d lines, each passing on its 4th iteration", total);
    for (int i = 0; i < total; i++)
      bridge.push_write(line_addr(i % 16, 2 + (i / 16) * 5), rand_line(), 0, 4, 0);
    wait_releases(total, 40 * total + 2000, "workload");

    // Steady state: skip the lanes' fill and drain
    first = 2 * LANES;
    last = total - LANES - 1;
    if (release_edges.size() < total)
      return;
    mean = real'(release_edges[last] - release_edges[first]) / real'(last - first);
    $display("workload: releases %0d to %0d span %0d cycles (release = final verify data back at the array port)",
             first, last, release_edges[last] - release_edges[first]);
    $display("FIGURE write_line_cycles %0.2f", mean);
    check(programming_max == LANES,
          $sformatf("workload: %0d lines programmed at once, the engine has %0d lanes", programming_max, LANES));
    $display("FIGURE lanes %0d", LANES);
    final_checks("workload");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Reads: back-to-back misses with no write traffic, then hits

  task automatic test_reads();
    int          total;
    int          base;
    int          skip;
    real         mean;
    int          hit_lines [8];
    int unsigned accepted;
    init_regions(0, 16);

    // Lines in the array to read back
    $display("reads: writing 32 lines");
    for (int i = 0; i < 32; i++)
      bridge.push_write(line_addr(i % 16, 20 + i / 16), rand_line(), rand_range(0, 2), rand_range(1, 3), 0);
    wait_idle(8000, "reads: writes");

    // Back-to-back misses to rotating banks
    total = 96;
    skip = 8;
    base = bridge.response_edges.size();
    $display("reads: %0d back-to-back misses", total);
    for (int i = 0; i < total; i++)
      bridge.push_read(line_addr(i % 16, 20 + (i / 16) % 4), 0);
    wait_idle(4000, "reads: miss stream");
    check(bridge.response_edges.size() == base + total, "reads: every miss answered");
    if (bridge.response_edges.size() == base + total) begin
      mean = real'(bridge.response_edges[base + total - 1] - bridge.response_edges[base + skip]) /
             real'(total - 1 - skip);
      $display("FIGURE read_line_cycles %0.2f", mean);
    end

    // Hits on lines still in their lanes, mixed with misses
    $display("reads: hits on lines in flight");
    accepted = bridge.writes_accepted;
    for (int i = 0; i < 8; i++) begin
      hit_lines[i] = line_addr(2 * i, 30);
      bridge.push_write(hit_lines[i], rand_line(), 0, 8, 0);
    end
    wait_accepted(accepted + 8, 400, "reads: hit lines");
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 8; i++) begin
        bridge.push_read(hit_lines[i], 0);
        bridge.push_read(line_addr(2 * i + 1, 31 + r), 0);
      end
    final_checks("reads");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Cancel: read-to-grant offsets around a pulse

  int          cancel_figure;
  logic [31:0] cancel_loop;
  int          cancel_companion = -1;

  // Restart the core from the same state so that timing repeats exactly
  task automatic restart_core(output longint base);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b0;
    core_reset();
    repeat (17)
      @(posedge clk);
    while (!array.idle())
      @(posedge clk);
    repeat (2)
      @(posedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    @(posedge clk);
    base = cycle;
  endtask

  logic [511:0] companion_data;

  task automatic cancel_run(input int line_l, input logic [511:0] data, input logic [527:0] start_cells,
                            input int read0, input longint edge0, input int read1, input longint edge1,
                            output longint base);
    longint limit;
    restart_core(base);
    if (cancel_loop != 0) begin
      wait_hcycles(4);
      reg_write(REG_LOOP, cancel_loop);
      @(posedge clk);
      base = cycle;
    end
    cells[line_l] = start_cells;
    pulsed_unread.delete(line_l);
    lines.delete(line_l);
    array.clear_events();
    bridge.read_edges.delete();
    // A long line on another bank goes first, so that the line under test takes another lane
    if (cancel_companion >= 0) begin
      cells[cancel_companion] = initial_cells(cancel_companion);
      pulsed_unread.delete(cancel_companion);
      lines.delete(cancel_companion);
      bridge.push_write(cancel_companion, companion_data, 0, 5, base + 2);
    end
    bridge.push_write(line_l, data, 0, 2, base + 2);
    if (read0 >= 0)
      bridge.push_read(read0, base + edge0 - 1);
    if (read1 >= 0)
      bridge.push_read(read1, base + edge1 - 1);
    limit = base + 800;
    while (!(line_released(line_l) && bridge.idle() && (cancel_companion < 0 || line_released(cancel_companion))) &&
           cycle < limit)
      @(posedge clk);
    check(cycle < limit, $sformatf("cancel: line %04h released and reads answered", line_l));
    wait_cycles(4);
  endtask

  // Last edge, counted from the edge after beat 1, at which a cancel may reach the array
  function automatic int cancel_window();
    return (sh_verify_wait - 2 < array.pulse_time) ? sh_verify_wait - 2 : array.pulse_time;
  endfunction

  function automatic bit line_released(int addr);
    line_info ln;
    ln = find_line(addr);
    if (ln == null)
      return 0;
    return ln.state == ST_IDLE && ln.has_data;
  endfunction

  function automatic bit registered_at(longint at_edge);
    foreach (bridge.read_edges[i])
      if (bridge.read_edges[i] == at_edge)
        return 1;
    return 0;
  endfunction

  // Check one offset d = grant edge - read edge
  task automatic cancel_offset(input string name, input int line_l, input logic [511:0] data,
                               input logic [527:0] start_cells, input int bank, input int read_line,
                               input bit hit, input longint grant_rel, input int offset);
    longint base;
    longint grant;
    longint read_edge;
    longint cancel_edge;
    longint half_edge;
    longint abort_edge;
    longint at;
    longint read_cmd;
    longint replay;
    int     cancels;
    cancel_run(line_l, data, start_cells, read_line, grant_rel - offset, -1, 0, base);
    grant = base + grant_rel;
    read_edge = grant - offset;
    check(registered_at(read_edge), $sformatf("%s d=%0d: read registered at edge %0d", name, offset, read_edge));
    cancels = array.count_events(EV_HALF, bank, base, base + 800) + array.count_events(EV_ABORT, bank, base, base + 800);
    void'(array.find_event(EV_HALF, -1, read_edge - 1, half_edge));
    void'(array.find_event(EV_ABORT, -1, read_edge - 1, abort_edge));
    cancel_edge = (half_edge >= 0) ? half_edge : abort_edge;
    void'(array.find_event(EV_READ, read_line, read_edge, read_cmd));

    if (hit) begin
      check(cancels == 0, $sformatf("%s d=%0d: a hit cancels nothing (%0d cancels)", name, offset, cancels));
    end else if (offset >= 1) begin
      check(cancels == 0, $sformatf("%s d=%0d: no cancel (%0d seen)", name, offset, cancels));
      void'(array.find_event(EV_BEAT0, line_l, read_edge, at));
      check(read_cmd >= 0 && at > read_cmd,
            $sformatf("%s d=%0d: pulse beat 0 (edge %0d) waits for the read (edge %0d)", name, offset, at, read_cmd));
    end else if (offset == 0) begin
      check(cancels == 0, $sformatf("%s d=0: no arr_cancel (%0d seen)", name, cancels));
      check(array.count_events(EV_BEAT0, bank, grant + 2, grant + 3) == 0 &&
            array.count_events(EV_BEAT1, bank, grant + 2, grant + 3) == 0,
            $sformatf("%s d=0: both beats withdrawn at edges %0d and %0d", name, grant + 2, grant + 3));
      if (array.count_events(EV_READ, -1, grant + 2, grant + 3) != 0)
        $display("note: %s d=0: a read uses a withdrawn pulse slot", name);
      void'(array.find_event(EV_BEAT0, line_l, read_edge, at));
      check(read_cmd >= 0 && at > read_cmd, $sformatf("%s d=0: replay after the read", name));
    end else if (offset == -1) begin
      check(array.find_event(EV_BEAT0, line_l, grant + 1, at) && at == grant + 2,
            $sformatf("%s d=-1: beat 0 sampled at edge %0d (seen %0d)", name, grant + 2, at));
      check(array.count_events(EV_BEAT1, bank, grant + 3, grant + 3) == 0,
            $sformatf("%s d=-1: beat 1 withdrawn at edge %0d", name, grant + 3));
      check(half_edge == read_edge + 2 && cancels == 1,
            $sformatf("%s d=-1: half pulse cancelled at edge %0d (seen %0d, %0d cancels)", name, read_edge + 2,
                      half_edge, cancels));
    end else if (offset == -2 || read_edge + 2 <= grant + 3 + cancel_window()) begin
      // A pulse whose beat 1 is taken at E2 is cancelled whatever VERIFY_WAIT is
      check(abort_edge == read_edge + 2 && cancels == 1,
            $sformatf("%s d=%0d: pulse aborted at edge %0d (seen %0d, %0d cancels)", name, offset, read_edge + 2,
                      abort_edge, cancels));
    end else begin
      check(cancels == 0, $sformatf("%s d=%0d: pulse over, nothing cancelled (%0d seen)", name, offset, cancels));
    end

    // Cancel path length, counted from the read's registering edge as 1
    if (!hit && cancel_edge >= 0) begin
      check(cancel_edge - read_edge + 1 == 3, $sformatf("%s d=%0d: cancel sampled %0d edges from the read", name,
                                                      offset, cancel_edge - read_edge + 1));
      if (int'(cancel_edge - read_edge + 1) > cancel_figure)
        cancel_figure = int'(cancel_edge - read_edge + 1);
      check(read_cmd > cancel_edge, $sformatf("%s d=%0d: the read goes to the array after the cancel", name, offset));
      check(array.find_event(EV_BEAT1, line_l, cancel_edge, replay),
            $sformatf("%s d=%0d: the pulse is replayed", name, offset));
    end
  endtask

  task automatic test_cancel();
    int           bank;
    int           line_l;
    int           miss_a;
    int           miss_b;
    logic [511:0] data;
    logic [527:0] start_cells;
    longint       base;
    longint       grant0;
    longint       grant1;
    longint       at;
    longint       replay_rel;
    longint       done_edge;
    longint       read_cmd;
    int           offsets [$];
    int           deep [$];

    init_regions(0, 16);
    array.record = 1;
    bridge.idle_random = 0;
    cancel_figure = 0;
    cancel_loop = 0;
    bank = 6;
    line_l = line_addr(bank, 40);
    miss_a = line_addr(bank, 41);
    miss_b = line_addr(bank, 42);
    data = rand_line();
    start_cells = get_cells(line_l);
    offsets = '{5, 4, 3, 2, 1, 0, -1, -2, -3};
    deep = '{-15, -31, -32, -33, -34, -36, -40};

    // Grant edges of an undisturbed line
    cancel_run(line_l, data, start_cells, -1, 0, -1, 0, base);
    void'(array.find_event(EV_BEAT0, line_l, base, at));
    grant0 = at - 2 - base;
    void'(array.find_event(EV_BEAT0, line_l, at, at));
    grant1 = at - 2 - base;
    $display("cancel: undisturbed grants at +%0d and +%0d cycles after reset", grant0, grant1);
    check(grant0 > 0 && grant1 > grant0, "cancel: two iterations seen");

    // First pulse: misses and hits at each offset
    foreach (offsets[i]) begin
      cancel_offset("cancel miss it0", line_l, data, start_cells, bank, miss_a, 0, grant0, offsets[i]);
      cancel_offset("cancel hit it0", line_l, data, start_cells, bank, line_l, 1, grant0, offsets[i]);
    end
    foreach (deep[i])
      cancel_offset("cancel miss it0", line_l, data, start_cells, bank, miss_a, 0, grant0, deep[i]);

    // Second iteration
    foreach (offsets[i])
      cancel_offset("cancel miss it1", line_l, data, start_cells, bank, miss_a, 0, grant1, offsets[i]);

    // A replay cannot be cancelled: the second read waits for the bank
    for (int first_offset = -2; first_offset <= 0; first_offset += 2) begin
      cancel_run(line_l, data, start_cells, miss_a, grant0 - first_offset, -1, 0, base);
      void'(array.find_event(EV_BEAT0, line_l, base + grant0 - first_offset, at));
      replay_rel = at - 2 - base;
      cancel_run(line_l, data, start_cells, miss_a, grant0 - first_offset, miss_b, replay_rel + 2, base);
      check(array.count_events(EV_HALF, bank, base, base + 800) + array.count_events(EV_ABORT, bank, base, base + 800)
            == (first_offset == 0 ? 0 : 1),
            $sformatf("cancel replay (first d=%0d): the replayed pulse is not cancelled", first_offset));
      void'(array.find_event(EV_DONE, line_l, base + replay_rel, done_edge));
      void'(array.find_event(EV_READ, miss_b, base + replay_rel, read_cmd));
      check(done_edge > 0 && read_cmd > done_edge,
            $sformatf("cancel replay (first d=%0d): the read waits for the replayed pulse (read %0d, pulse end %0d)",
                      first_offset, read_cmd, done_edge));
    end

    // A short VERIFY_WAIT ends the cancel window inside the pulse; later reads wait for the bank
    cancel_loop = 32'h0008_142e;
    cancel_run(line_l, data, start_cells, -1, 0, -1, 0, base);
    void'(array.find_event(EV_BEAT0, line_l, base, at));
    grant0 = at - 2 - base;
    deep = '{-3, -15, -18, -19, -20, -25};
    foreach (deep[i])
      cancel_offset("cancel miss VERIFY_WAIT 20", line_l, data, start_cells, bank, miss_a, 0, grant0, deep[i]);
    cancel_loop = 0;

    // Cancel just-started pulses with VERIFY_WAIT below 2; each must be replayed before its verify read
    for (int wait_value = 0; wait_value < 2; wait_value++) begin
      cancel_loop = {12'd0, 4'd8, 8'(wait_value), 8'd46};
      cancel_run(line_l, data, start_cells, -1, 0, -1, 0, base);
      void'(array.find_event(EV_BEAT0, line_l, base, at));
      grant0 = at - 2 - base;
      for (int offset = -2; offset <= -1; offset++)
        cancel_offset($sformatf("cancel miss VERIFY_WAIT %0d", wait_value), line_l, data, start_cells, bank, miss_a, 0,
                      grant0, offset);
    end
    cancel_loop = 0;

    // After a replay, the next iteration's pulse can be cancelled again, here in the second lane
    $display("cancel: a new iteration after a replay, in another lane");
    cancel_companion = line_addr(11, 40);
    companion_data = rand_line();
    cancel_run(line_l, data, start_cells, -1, 0, -1, 0, base);
    void'(array.find_event(EV_BEAT0, line_l, base, at));
    grant0 = at - 2 - base;
    cancel_run(line_l, data, start_cells, miss_a, grant0 + 3, -1, 0, base);
    void'(array.find_event(EV_BEAT1, line_l, base + grant0 + 4, at));
    void'(array.find_event(EV_BEAT0, line_l, at, at));
    grant1 = at - 2 - base;
    cancel_run(line_l, data, start_cells, miss_a, grant0 + 3, miss_b, grant1 + 3, base);
    check(array.count_events(EV_ABORT, bank, base, base + 800) == 2,
          $sformatf("cancel: the pulse after a replay is cancelled again (%0d cancels)",
                    array.count_events(EV_ABORT, bank, base, base + 800)));
    cancel_companion = -1;

    check(cancel_figure > 0, "cancel: at least one cancel measured");
    $display("FIGURE cancel_cycles %0d", cancel_figure);
    array.record = 0;
    final_checks("cancel");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Ordering: same-line rewrites, a read and a write in one cycle, hits behind a blocked miss, hits at release

  task automatic test_ordering();
    int           addr;
    int unsigned  accepted;
    longint       present;
    longint       at;
    longint       first_pulse;
    longint       last_pulse;
    int           lines_old [8];
    int           acceptance_delay;
    bit           same_cycle_seen;
    int           hit_lines [6];
    int           blocked;
    longint       blocked_edge;

    init_regions(0, 16);
    array.record = 1;

    // Same-line rewrites at growing delays, with gaps between beats
    $display("ordering: same-line rewrites");
    for (int i = 0; i < 24; i++) begin
      addr = line_addr(i % 16, 20 + i / 16);
      accepted = bridge.writes_accepted;
      bridge.push_write(addr, rand_line(), rand_range(0, 2), 3, 0);
      wait_accepted(accepted + 1, 2000, "ordering: first write");
      wait_cycles(i);
      bridge.push_write(addr, rand_line(), 1 + i % 12, 2, 0);
      bridge.push_read(addr, 0);
      wait_accepted(accepted + 2, 2000, "ordering: rewrite");
      bridge.push_read(addr, 0);
      if (i % 3 == 0) begin
        bridge.push_write(addr, rand_line(), i % 5, 1, 0);
        bridge.push_read(addr, 0);
      end
    end
    wait_idle(8000, "ordering: rewrites");
    for (int i = 0; i < 24; i++)
      bridge.push_read(line_addr(i % 16, 20 + i / 16), 0);
    wait_idle(2000, "ordering: rewrites read back");

    // A read and a write of one line in one cycle
    $display("ordering: read and write of one line in one cycle");
    for (int k = 0; k < 8; k++) begin
      lines_old[k] = line_addr(k, 24);
      bridge.push_write(lines_old[k], rand_line(), 0, 1, 0);
    end
    wait_idle(4000, "ordering: old lines");
    accepted = bridge.writes_accepted;
    present = cycle + 2;
    bridge.push_write(lines_old[0], rand_line(), 0, 1, present);
    wait_accepted(accepted + 1, 200, "ordering: acceptance delay");
    acceptance_delay = int'(bridge.last_accept_edge - present);
    wait_idle(2000, "ordering: acceptance delay");
    same_cycle_seen = 0;
    for (int k = 1; k < 8; k++) begin
      accepted = bridge.writes_accepted;
      present = cycle + 4;
      bridge.push_write(lines_old[k], rand_line(), k % 3, 1, present);
      bridge.push_read(lines_old[k], present + acceptance_delay + (k - 4) - 1);
      wait_idle(2000, "ordering: same cycle");
      if (bridge.last_read_edge == bridge.last_accept_edge)
        same_cycle_seen = 1;
    end
    check(same_cycle_seen, $sformatf("ordering: a read registered at the edge its line's write was accepted (delay %0d)",
                                     acceptance_delay));

    // Hits behind a miss waiting on a bank with a replayed pulse
    $display("ordering: hits behind a blocked miss");
    array.clear_events();
    for (int i = 0; i < 6; i++) begin
      hit_lines[i] = line_addr(i, 28);
      bridge.push_write(hit_lines[i], rand_line(), 0, 6, 0);
    end
    blocked = line_addr(9, 28);
    bridge.push_write(blocked, rand_line(), 0, 3, 0);
    wait_event(EV_BEAT1, blocked, 0, 600, first_pulse);
    wait_cycles(3);
    bridge.push_read(line_addr(9, 29), 0);
    wait_event(EV_BEAT1, blocked, first_pulse, 600, at);
    bridge.push_read(line_addr(9, 30), 0);
    for (int i = 0; i < 6; i++)
      bridge.push_read(hit_lines[i], 0);
    bridge.push_read(line_addr(12, 31), 0);
    bridge.push_read(line_addr(13, 31), 0);
    check(array.count_events(EV_ABORT, 9, first_pulse, at) + array.count_events(EV_HALF, 9, first_pulse, at) == 1,
          "ordering: the first miss cancelled the pulse on the blocked bank");
    wait_idle(4000, "ordering: blocked miss");
    void'(array.find_event(EV_READ, line_addr(9, 30), at, blocked_edge));
    check(blocked_edge > at + 30, $sformatf("ordering: the miss waited for the replayed pulse (read at %0d, pulse at %0d)",
                                            blocked_edge, at));

    // Reads hitting a line at its release, with a rewrite held behind them
    $display("ordering: reads at release");
    for (int j = 0; j < 3; j++) begin
      addr = line_addr(3 + j, 34);
      array.clear_events();
      bridge.push_write(addr, rand_line(), 0, 2, 0);
      wait_event(EV_BEAT1, addr, 0, 800, first_pulse);
      wait_event(EV_BEAT1, addr, first_pulse, 800, last_pulse);
      accepted = bridge.writes_accepted;
      for (int r = 0; r < 60; r++)
        bridge.push_read(addr, last_pulse + 26 + r);
      bridge.push_write(addr, rand_line(), j, 1, last_pulse + 30 + 6 * j);

      // A read stream to the line must not hold its rewrite until the stream ends
      wait_accepted(accepted + 1, 600, "ordering: rewrite behind a read stream");
      check(bridge.read_addr_q.size() > 0,
            $sformatf("ordering: rewrite of line %04h accepted while its read stream still runs", addr));
      wait_idle(3000, "ordering: release");
    end

    // A miss queued behind a hit that waits for a fill; the miss's line is then rewritten
    $display("ordering: miss behind a filling hit, then its line rewritten");
    for (int j = 0; j < 3; j++) begin
      addr = line_addr(6 + j, 36);
      accepted = bridge.writes_accepted;
      bridge.push_write(addr, rand_line(), 20, 1, 0);
      wait_accepted(accepted + 1, 400, "ordering: filling head");
      bridge.push_read(addr, 0);
      bridge.push_read(line_addr(6 + j, 37), cycle + 2);
      bridge.push_write(line_addr(6 + j, 37), rand_line(), 0, 1, 0);
      wait_idle(3000, "ordering: miss behind a filling hit");
    end

    // A read registered while its line is filling
    $display("ordering: reads of a filling line");
    for (int j = 0; j < 4; j++) begin
      addr = line_addr(10 + j, 38);
      accepted = bridge.writes_accepted;
      bridge.push_write(addr, rand_line(), 8 + 4 * j, 2, 0);
      wait_accepted(accepted + 1, 400, "ordering: filling");
      bridge.push_read(addr, 0);
      bridge.push_read(addr, cycle + 3);
    end
    array.record = 0;
    final_checks("ordering");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Storm: continuous reads to one bank while writes run

  task automatic test_storm();
    int     total;
    int     storm_bank;
    int     next_row;
    longint start;
    bit     storm_on;
    init_regions(0, 16);
    total = 64;
    storm_bank = 5;
    next_row = 0;
    start = cycle;
    storm_on = 1;
    $display("storm: reads to bank %0d back to back, %0d writes over all banks", storm_bank, total);
    for (int i = 0; i < total; i++)
      bridge.push_write(line_addr(i % 16, 40 + i / 16), rand_line(), rand_range(0, 1), rand_range(2, 3), 0);
    fork
      begin
        while (storm_on) begin
          if (bridge.read_addr_q.size() < 3) begin
            bridge.push_read(line_addr(storm_bank, 44 + next_row), 0);
            next_row = (next_row + 1) % 20;
          end
          @(posedge clk);
        end
      end
      begin
        wait_releases(total, 40000, "storm: writes under the read stream");
        storm_on = 0;
      end
    join
    $display("storm: %0d lines in %0d cycles with %0d reads answered; longest read wait %0d cycles, read latency %0d",
             releases, cycle - start, bridge.responses, read_wait_max, bridge.latency_max);
    final_checks("storm");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Limits: iteration limit, fail log, amplitudes, region table, irq

  task automatic exhaust_lines(int first_addr, int count, int gap);
    for (int i = 0; i < count; i++)
      bridge.push_write(first_addr + i, rand_line(), gap, PASS_NEVER, 0);
  endtask

  task automatic check_log_window(int first, int count, string what);
    for (int i = first; i < first + count; i++)
      reg_expect(REG_LOG_WINDOW + 12'((i % 256) * 4), what);
  endtask

  // A clearing write of STATUS.LOGGED racing a new exhausted line
  task automatic irq_clear_trial(input int offset, inout int cleared_low, inout int set_again);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    bit          irq_after;
    bit          irq_later;
    int          addr;
    int          released;
    addr = region_line(11, offset);
    released = releases;
    bridge.push_write(addr, rand_line(), 0, PASS_NEVER, 0);
    while (releases == released)
      @(posedge clk);
    if (offset > 0)
      wait_hcycles(offset);
    ahb.access(1'b1, REG_STATUS, 32'h1, 3'd2, 1'b0, rdata, error, aborted);
    check(!error && !aborted, "limits irq: clearing write completes");
    @(posedge hclk);
    irq_after = irq;
    wait_hcycles(12);
    irq_later = irq;
    reg_read(REG_STATUS, status);
    if (status[0]) begin
      set_again++;
      check(irq_later === 1'b1, $sformatf("limits irq (offset %0d): LOGGED set again and irq high", offset));
    end else begin
      cleared_low++;
      check(irq_after === 1'b0 && irq_later === 1'b0,
            $sformatf("limits irq (offset %0d): irq low in the cycle after the clearing write", offset));
    end
    exp_logged = status[0];
  endtask

  task automatic test_limits();
    logic [31:0] value;
    int          cleared_low;
    int          set_again;
    int          starts [5][2];

    // Region table: edge values and read-back
    $display("limits: region table");
    starts = '{'{0, 0}, '{8'h80, 8'h10}, '{8'hf0, 8'hf8}, '{8'hff, 8'hff}, '{8'hc8, 8'h00}};
    for (int r = 0; r < 16; r++) begin
      reg_write(REG_REGION_INDEX, r);
      if (r < 5)
        reg_write(REG_REGION_DATA, {16'd0, 8'(starts[r][1]), 8'(starts[r][0])});
      else
        reg_write(REG_REGION_DATA, {16'd0, 8'(rand32()), 8'(rand32())});
    end
    for (int r = 0; r < 16; r += 3) begin
      reg_write(REG_REGION_INDEX, r);
      reg_expect(REG_REGION_DATA, "limits region read-back");
    end
    reg_write(REG_REGION_INDEX, 32'hffff_fc00 | 32'd1023);
    reg_expect(REG_REGION_INDEX, "limits region index bits");
    reg_write(REG_REGION_DATA, 32'h0000_5aa5);
    reg_write(REG_REGION_INDEX, 1023);
    reg_expect(REG_REGION_DATA, "limits last region");

    // Amplitude steps and saturation
    $display("limits: amplitude steps and saturation");
    reg_write(REG_AMP_STEP, 32'h0000_5030);
    reg_write(REG_AMP_MAX, 32'h0000_f0c8);
    for (int r = 0; r < 5; r++)
      bridge.push_write(region_line(r, 3 + r), rand_line(), 0, 6, 0);
    wait_idle(4000, "limits: steps");
    reg_write(REG_AMP_STEP, 32'h0000_ffff);
    reg_write(REG_AMP_MAX, 32'h0000_ffff);
    for (int r = 0; r < 5; r++)
      bridge.push_write(region_line(r, 10 + r), rand_line(), 0, 3, 0);
    wait_idle(4000, "limits: overflowing steps");
    reg_write(REG_AMP_STEP, 32'h0000_0808);

    // Iteration limit and log entries
    $display("limits: iteration limit and log entries");
    reg_write(REG_LOOP, 32'h0003_202e);
    reg_expect(REG_LOOP, "limits LOOP");
    exhaust_lines(region_line(1, 20), 4, 1);
    wait_idle(4000, "limits: limit 3");
    reg_expect(REG_STATUS, "limits STATUS after exhaustion");
    reg_expect(REG_LOG_STATE, "limits LOG_STATE after exhaustion");
    check_log_window(0, 4, "limits log entries");
    reg_write(REG_LOOP, 32'h0000_202e);
    reg_expect(REG_LOOP, "limits ITER_LIMIT 0 reads as 1");
    exhaust_lines(region_line(2, 20), 2, 0);
    wait_idle(4000, "limits: limit 1");
    reg_write(REG_LOOP, 32'h000f_202e);
    bridge.push_write(region_line(3, 20), rand_line(), 0, 15, 0);
    bridge.push_write(region_line(3, 21), rand_line(), 0, 16, 0);
    wait_idle(6000, "limits: limit 15");
    reg_expect(REG_LOG_STATE, "limits LOG_STATE after limit 15");
    check_log_window(0, log_write_index, "limits log entries");
    reg_expect(REG_EQCOUNT, "limits EQCOUNT");

    // Equal-cost words: zero weights make every word equal
    $display("limits: equal-cost count");
    reg_write(REG_EQCOUNT, 0);
    reg_write(REG_WEIGHTS, 32'h0000_0000);
    reg_write(REG_LOOP, 32'h0008_202e);
    for (int i = 0; i < 6; i++)
      bridge.push_write(region_line(4, 30 + i), rand_line(), 0, 1, 0);
    wait_idle(3000, "limits: zero weights");
    reg_expect(REG_EQCOUNT, "limits EQCOUNT with zero weights");
    reg_write(REG_WEIGHTS, 32'h0000_0f01);
    for (int i = 0; i < 6; i++)
      bridge.push_write(region_line(4, 40 + i), rand_line(), 0, 1, 0);
    wait_idle(3000, "limits: other weights");
    reg_expect(REG_EQCOUNT, "limits EQCOUNT with WS 1 WR 15");
    reg_write(REG_WEIGHTS, 32'h0000_0302);

    // irq and its clearing
    $display("limits: irq");
    reg_write(REG_CTRL, 32'h3);
    wait_hcycles(8);
    check(irq === 1'b1, "limits irq: high with LOGGED set and enabled");
    reg_write(REG_STATUS, 32'h1);
    @(posedge hclk);
    check(irq === 1'b0, "limits irq: low in the cycle after the clearing write");
    reg_write(REG_LOOP, 32'h0001_202e);
    cleared_low = 0;
    set_again = 0;
    for (int offset = 0; offset < 10; offset++)
      irq_clear_trial(offset, cleared_low, set_again);
    $display("limits irq: %0d trials cleared, %0d set again during the clearing write", cleared_low, set_again);
    check(cleared_low > 0 && set_again > 0, "limits irq: both outcomes of a clear racing a new cause reached");
    wait_idle(2000, "limits: irq");
    reg_write(REG_STATUS, 32'h3);
    wait_hcycles(8);
    check(irq === 1'b0, "limits irq: low after STATUS cleared");

    // Log full and overflow
    $display("limits: log full and overflow");
    reg_write(REG_CTRL, 32'h5);
    reg_read(REG_LOG_STATE, value);
    reg_write(REG_LOG_POP, value[8:0]);
    reg_expect(REG_LOG_STATE, "limits log emptied");
    exhaust_lines(region_line(4, 0) + 64, 260, 0);
    wait_idle(20000, "limits: log fill");
    reg_expect(REG_LOG_STATE, "limits log full");
    reg_expect(REG_STATUS, "limits overflow");
    check(exp_overflow && log_unread == 256, "limits: the bench saw the log fill and overflow");
    wait_hcycles(8);
    check(irq === 1'b1, "limits irq: overflow raises irq");
    check_log_window(log_read_index, 256, "limits full log");
    reg_write(REG_LOG_POP, 10);
    reg_expect(REG_LOG_STATE, "limits log after popping 10");
    exhaust_lines(region_line(10, 0), 12, 0);
    wait_idle(4000, "limits: log refill");
    reg_expect(REG_LOG_STATE, "limits log refilled");
    check_log_window(log_write_index + 246, 10, "limits wrapped log");
    reg_write(REG_LOG_POP, 300);
    reg_expect(REG_LOG_STATE, "limits log pop beyond unread");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, "limits clear overflow only");
    wait_hcycles(8);
    check(irq === 1'b0, "limits irq: low with overflow cleared and LOGGED not enabled");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, "limits clear logged");
    reg_write(REG_CTRL, 32'h1);
    final_checks("limits");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Registers: reset values, fields, unmapped offsets, errors, pipelined and foreign transfers, enable

  task automatic test_registers();
    logic [31:0] rdata0;
    logic [31:0] rdata1;
    bit          error0;
    bit          error1;
    bit          aborted;
    logic [31:0] rdata;
    logic [11:0] rw_regs [6];
    logic [11:0] unmapped [5];
    int unsigned accepted;
    int unsigned registered;

    $display("registers: reset values");
    reg_expect_value(REG_CTRL, 32'h0000_0001, "reset value");
    reg_expect_value(REG_LOOP, 32'h0008_202e, "reset value");
    reg_expect_value(REG_WEIGHTS, 32'h0000_0302, "reset value");
    reg_expect_value(REG_AMP_STEP, 32'h0000_0808, "reset value");
    reg_expect_value(REG_AMP_MAX, 32'h0000_ffff, "reset value");
    reg_expect_value(REG_STATUS, 32'h0, "reset value");
    reg_expect_value(REG_EQCOUNT, 32'h0, "reset value");
    reg_expect_value(REG_LOG_STATE, 32'h0, "reset value");
    reg_expect_value(REG_LINES, 32'h0, "reset value");
    reg_expect_value(REG_REGION_INDEX, 32'h0, "reset value");

    // Fields: all ones and all zeros, unused bits read 0
    $display("registers: fields");
    rw_regs = '{REG_LOOP, REG_WEIGHTS, REG_AMP_STEP, REG_AMP_MAX, REG_REGION_INDEX, REG_CTRL};
    foreach (rw_regs[i]) begin
      reg_write(rw_regs[i], 32'hffff_ffff);
      reg_expect(rw_regs[i], "all ones");
      reg_write(rw_regs[i], 32'h0);
      reg_expect(rw_regs[i], "all zeros");
      reg_write(rw_regs[i], rand32());
      reg_expect(rw_regs[i], "random");
    end
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_LOOP, 32'h0008_202e);
    reg_write(REG_WEIGHTS, 32'h0000_0302);
    reg_write(REG_AMP_STEP, 32'h0000_0808);
    reg_write(REG_AMP_MAX, 32'h0000_ffff);

    // Read-only registers ignore writes
    reg_write(REG_LINES, 32'h1234_5678);
    reg_expect(REG_LINES, "LINES read-only");
    reg_write(REG_LOG_STATE, 32'h00ff_00ff);
    reg_expect(REG_LOG_STATE, "LOG_STATE read-only");
    reg_write(REG_LOG_POP, 32'h1ff);
    reg_expect(REG_LOG_STATE, "LOG_POP with an empty log");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, "STATUS write 1 to clear");

    // Unmapped offsets read 0 and ignore writes
    $display("registers: unmapped offsets");
    unmapped = '{12'h030, 12'h034, 12'h100, 12'h200, 12'h3fc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect_value(unmapped[i], 32'h0, "unmapped offset");
    end
    reg_expect(REG_CTRL, "CTRL after unmapped writes");
    reg_expect(REG_LOOP, "LOOP after unmapped writes");
    reg_expect(REG_WEIGHTS, "WEIGHTS after unmapped writes");

    // Byte and halfword accesses get the two-cycle ERROR response
    $display("registers: ERROR responses");
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb.access(1'b1, REG_WEIGHTS, 32'h0000_0f0f, 3'(size), 1'b0, rdata, error0, aborted);
      check(error0 && !aborted, $sformatf("write with hsize %0d gets ERROR", size));
      ahb.access(1'b0, REG_LOOP, 32'h0, 3'(size), 1'b0, rdata, error0, aborted);
      check(error0 && !aborted, $sformatf("read with hsize %0d gets ERROR", size));
    end
    reg_expect(REG_WEIGHTS, "WEIGHTS after refused writes");

    // Pipelined transfers
    $display("registers: pipelined and foreign transfers");
    ahb.access_pair(1'b1, REG_WEIGHTS, 32'h0000_0a05, 1'b0, REG_WEIGHTS, 32'h0, rdata0, error0, rdata1, error1, aborted);
    check(!error0 && !error1 && !aborted && rdata1 === 32'h0000_0a05, $sformatf("write then read pipelined: %08h", rdata1));
    reg_effect(REG_WEIGHTS, 32'h0000_0a05);
    ahb.access_pair(1'b0, REG_LOOP, 32'h0, 1'b1, REG_AMP_STEP, 32'h0000_1020, rdata0, error0, rdata1, error1, aborted);
    check(!error0 && !error1 && !aborted && rdata0 === 32'h0008_202e, $sformatf("read then write pipelined: %08h", rdata0));
    reg_effect(REG_AMP_STEP, 32'h0000_1020);
    ahb.access_pair(1'b1, REG_WEIGHTS, 32'h0000_0f0f, 1'b0, REG_AMP_STEP, 32'h0, rdata0, error0, rdata1, error1, aborted);
    reg_expect(REG_AMP_STEP, "AMP_STEP after pipelined write");
    reg_effect(REG_WEIGHTS, 32'h0000_0f0f);
    ahb.foreign_traffic(20);
    reg_expect(REG_WEIGHTS, "WEIGHTS after foreign traffic");
    reg_expect(REG_AMP_STEP, "AMP_STEP after foreign traffic");
    reg_expect(REG_CTRL, "CTRL after foreign traffic");
    reg_write(REG_WEIGHTS, 32'h0000_0302);
    reg_write(REG_AMP_STEP, 32'h0000_0808);

    // Region table read-back
    $display("registers: region table");
    for (int i = 0; i < 24; i++) begin
      int region;
      region = rand_range(0, 1023);
      reg_write(REG_REGION_INDEX, region);
      reg_write(REG_REGION_DATA, rand32());
    end
    foreach (region_set[r]) begin
      reg_write(REG_REGION_INDEX, r);
      reg_expect(REG_REGION_DATA, "region read-back");
    end

    // Disabled engine accepts nothing
    $display("registers: CTRL.ENABLE");
    for (int r = 0; r < 16; r++) begin
      reg_write(REG_REGION_INDEX, r);
      reg_write(REG_REGION_DATA, rand32());
    end
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(3);
    accepted = bridge.writes_accepted;
    registered = bridge.reads_registered;
    bridge.push_write(line_addr(3, 5), rand_line(), 0, 1, 0);
    bridge.push_read(line_addr(4, 5), 0);
    for (int i = 0; i < 60; i++) begin
      @(posedge clk);
      if (br_wr_ready !== 1'b0 || br_rd_ready !== 1'b0) begin
        fail("ready high while CTRL.ENABLE is 0");
        break;
      end
    end
    check(bridge.writes_accepted == accepted && bridge.reads_registered == registered,
          "nothing accepted while disabled");
    reg_write(REG_CTRL, 32'h1);
    final_checks("registers");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Resets

  // Background traffic that survives resets
  bit traffic_on;
  int traffic_rows;

  task automatic traffic();
    while (traffic_on) begin
      if (bridge.writes_waiting() < 2 && rand_range(0, 3) == 0)
        bridge.push_write(line_addr(rand_range(0, 15), rand_range(0, traffic_rows - 1)), rand_line(), rand_range(0, 2),
                          rand_range(1, 3), 0);
      if (bridge.read_addr_q.size() < 2 && rand_range(0, 3) == 0)
        bridge.push_read(line_addr(rand_range(0, 15), rand_range(0, traffic_rows - 1)), 0);
      @(posedge clk);
    end
  endtask

  // Registers after a reset of one side
  task automatic expect_all_registers(string what);
    reg_expect(REG_CTRL, what);
    reg_expect(REG_LOOP, what);
    reg_expect(REG_WEIGHTS, what);
    reg_expect(REG_AMP_STEP, what);
    reg_expect(REG_AMP_MAX, what);
    reg_expect(REG_REGION_INDEX, what);
  endtask

  task automatic set_distinct_registers();
    reg_write(REG_LOOP, 32'h0006_2030);
    reg_write(REG_WEIGHTS, 32'h0000_0504);
    reg_write(REG_AMP_STEP, 32'h0000_0a09);
    reg_write(REG_AMP_MAX, 32'h0000_f0e0);
    reg_write(REG_REGION_INDEX, 32'd7);
  endtask

  // First access after rst_n: ERROR while the core is still in reset, then OKAY
  task automatic access_after_core_reset(string what);
    logic [31:0] rdata;
    logic [31:0] wanted;
    bit          error;
    bit          aborted;
    int          tries;
    tries = 0;
    @(posedge hclk);
    do begin
      ahb.access(1'b0, REG_LOOP, '0, 3'd2, 1'b1, rdata, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 8);
    void'(reg_model(REG_LOOP, wanted));
    check(!error && !aborted && rdata === wanted,
          $sformatf("%s: first access after rst_n reads %08h after %0d tries", what, rdata, tries));
    check(tries <= 3, $sformatf("%s: core out of reset on the AHB side within 3 accesses (%0d)", what, tries));
  endtask

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // Read back a write and follow the register if it was lost
  task automatic read_back(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] seen;
    reg_read(address, seen);
    check(seen === wanted, $sformatf("%s: write of %08h to %03h reads back %08h", what, wanted, address, seen));
    reg_effect(address, seen);
  endtask

  // First access after hresetn, its address phase sampled at the given hclk edge after the release. The slave
  // answers ERROR while rst_n is low and until the core-in-reset flag clears (at most 4 hclk edges after rst_n
  // rises), and OKAY at every other edge, so the access is repeated only while ERROR is allowed.
  task automatic access_after_bus_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                        input int first_edge, input string what, output logic [31:0] rdata);
    bit      error;
    bit      aborted;
    bit      core_low;
    bit      core_flag;
    int      tries;
    realtime since;
    string   access_name;
    access_name = $sformatf("%s %03h", access_kind(write), address);
    tries = 0;
    do begin
      ahb.access(write, address, wdata, 3'd2, 1'b1, rdata, error, aborted);
      tries++;
      if (aborted) begin
        fail($sformatf("%s: access %0d after hresetn aborted", what, tries));
        break;
      end

      // Check the first address phase against the release
      if (tries == 1) begin
        since = ahb.address_time - bus_released_at;
        check(since > (first_edge - 1) * HCLK_PERIOD && since <= first_edge * HCLK_PERIOD,
              $sformatf("%s: address phase sampled %0.3f ns after hresetn rises, at edge %0d expected", what,
                        since, first_edge));
      end

      // Judge the response by the core reset at the address phase
      core_low = core_low_at(ahb.address_time);
      core_flag = core_low || ahb.address_time <= core_released_at + 4 * HCLK_PERIOD;
      if (core_low && ahb.address_time - core_asserted_at > HCLK_PERIOD)
        check(error, $sformatf("%s: access %0d (%s) answered OKAY while rst_n is low, ERROR expected", what,
                               tries, access_name));
      else if (error)
        check(core_flag, $sformatf("%s: access %0d (%s) answered ERROR %0.3f ns after rst_n rises", what, tries,
                                   access_name, ahb.address_time - core_released_at));
    end while (error && tries < 8);
    if (verbose)
      $display("%s: %s answered %s at try %0d, %0.3f ns after hresetn and %0.3f ns after rst_n rise", what,
               access_name, response_name(error), tries, ahb.address_time - bus_released_at,
               ahb.address_time - core_released_at);
    if (!aborted)
      check(!error, $sformatf("%s: access after hresetn still answered ERROR after %0d tries", what, tries));
    if (!aborted && !error && write)
      reg_effect(address, wdata);
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] old_value;
    bit          error;
    bit          aborted;
    int unsigned accepted;
    int unsigned registered;
    longint      released_edge;

    init_regions(0, 16);
    traffic_rows = 64;

    // Access in the first cycle after the initial reset (both resets together at their minimum length)
    $display("resets: after the initial reset");
    reg_expect_value(REG_CTRL, 32'h1, "resets initial CTRL");

    // rst_n alone in mid-traffic
    $display("resets: rst_n alone in mid-traffic");
    for (int n = 0; n < 4; n++) begin
      set_distinct_registers();
      traffic_on = 1;
      fork
        traffic();
        begin
          wait_cycles(rand_range(100, 400));
          #(clk_period * (rand32() % 1000) / 1000.0);
          core_reset_for(core_reset_min());
          traffic_on = 0;
        end
      join
      access_after_core_reset("resets rst_n mid-traffic");
      expect_all_registers("resets registers after rst_n");
      reg_expect(REG_STATUS, "resets STATUS after rst_n");
      check(irq === 1'b0, "resets irq low after rst_n");
      final_checks("resets rst_n mid-traffic");
    end

    // Bridge transfers presented in the first cycle after rst_n
    $display("resets: bridge transfers at reset release");
    accepted = bridge.writes_accepted;
    registered = bridge.reads_registered;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    core_reset();
    bridge.push_write(line_addr(1, 3), rand_line(), 0, 1, 0);
    bridge.push_read(line_addr(2, 3), 0);
    #(core_reset_min());
    rst_n = 1'b1;
    wait_accepted(accepted + 1, 100, "resets: write held through rst_n");
    check(bridge.reads_registered == registered + 1, "resets: read held through rst_n is registered");
    final_checks("resets bridge after rst_n");

    // hresetn alone on an idle bus, with traffic in clk. The first access is sampled at the first or the second
    // hclk edge after the release, and a write is read back after the next access. Writes go to REGION_INDEX,
    // which the traffic does not use.
    $display("resets: first access after hresetn");
    set_distinct_registers();
    traffic_on = 1;
    fork
      traffic();
      begin
        for (int first_edge = 1; first_edge <= 2; first_edge++) begin
          for (int write = 1; write >= 0; write--) begin
            string       what;
            logic [31:0] value;
            logic [31:0] wanted;
            what = $sformatf("resets hresetn alone (%s at edge %0d)", access_kind(write), first_edge);
            value = 32'h0000_0150 + first_edge;
            @(posedge hclk);
            #(1.0 + (rand32() % 15));
            ahb_reset_for(80.0);
            wait_hcycles(first_edge - 1);
            if (write) begin
              access_after_bus_reset(1'b1, REG_REGION_INDEX, value, first_edge, what, rdata);
              reg_expect_value(REG_AMP_STEP, 32'h0000_0a09, {what, ", next access"});
              read_back(REG_REGION_INDEX, value, what);
            end else begin
              void'(reg_model(REG_LOOP, wanted));
              access_after_bus_reset(1'b0, REG_LOOP, '0, first_edge, what, rdata);
              check(rdata === wanted, $sformatf("%s: LOOP reads %08h, expected %08h", what, rdata, wanted));
            end
            expect_all_registers(what);
          end
        end
        traffic_on = 0;
      end
    join
    final_checks("resets hresetn alone");

    // hresetn alone in each hclk cycle of an AHB access, with traffic in clk
    // The interrupted writes go to REGION_INDEX, which the traffic does not use
    $display("resets: hresetn in each cycle of an access");
    set_distinct_registers();
    traffic_on = 1;
    fork
      traffic();
      begin
        for (int write = 1; write >= 0; write--) begin
          for (int offset = 0; offset < 10; offset++) begin
            logic [11:0] target;
            logic [31:0] value;
            target = write ? REG_REGION_INDEX : REG_LOOP;
            value = 32'h0000_0100 + 7 * offset;
            void'(reg_model(target, old_value));
            @(posedge hclk);
            fork
              ahb.access(1'(write), target, value, 3'd2, 1'b1, rdata, error, aborted);
              begin
                wait_hcycles(offset);
                #3;
                ahb_reset_for(80.0);
              end
            join
            if (write) begin
              access_after_bus_reset(1'b0, REG_AMP_STEP, '0, 1, $sformatf("resets hresetn (write, cycle %0d)", offset),
                                     rdata);
              check(rdata === 32'h0000_0a09,
                    $sformatf("resets hresetn (write, cycle %0d): first access reads AMP_STEP %08h", offset, rdata));
              reg_read(target, rdata);
              check(rdata === old_value || rdata === (value & 32'h0000_03ff),
                    $sformatf("resets hresetn (write, cycle %0d): REGION_INDEX %08h is the old or the new value",
                              offset, rdata));
              reg_effect(target, rdata);
            end else begin
              access_after_bus_reset(1'b0, REG_WEIGHTS, '0, 1, $sformatf("resets hresetn (read, cycle %0d)", offset),
                                     rdata);
              check(rdata === 32'h0000_0504,
                    $sformatf("resets hresetn (read, cycle %0d): first access reads WEIGHTS %08h, not a stale value",
                              offset, rdata));
            end
            expect_all_registers($sformatf("resets registers after hresetn in cycle %0d", offset));
          end
        end
        traffic_on = 0;
      end
    join
    final_checks("resets hresetn");

    // rst_n alone in each hclk cycle of an AHB access
    $display("resets: rst_n in each cycle of an access");
    for (int offset = 0; offset < 10; offset++) begin
      set_distinct_registers();
      @(posedge hclk);
      fork
        ahb.access(1'b1, REG_WEIGHTS, 32'h0000_0707, 3'd2, 1'b1, rdata, error, aborted);
        begin
          wait_hcycles(offset);
          #4;
          rst_n = 1'b0;
          core_reset();
          released_edge = ahb.hcycle;
        end
      join
      check(!aborted, $sformatf("resets rst_n (cycle %0d): access ends", offset));
      if (error)
        check(ahb.last_done_edge <= released_edge + 6,
              $sformatf("resets rst_n (cycle %0d): waiting access ended with ERROR %0d hclk cycles after rst_n",
                        offset, ahb.last_done_edge - released_edge));

      // Accesses while the core is in reset get ERROR
      ahb.access(1'b0, REG_LOOP, '0, 3'd2, 1'b0, rdata, error, aborted);
      if (rst_n === 1'b0)
        check(error && !aborted, $sformatf("resets rst_n (cycle %0d): access during core reset gets ERROR", offset));
      while (ahb.hcycle < released_edge + 8)
        @(posedge hclk);
      #(1.0);
      rst_n = 1'b1;
      access_after_core_reset($sformatf("resets rst_n in cycle %0d", offset));
      expect_all_registers($sformatf("resets registers after rst_n in cycle %0d", offset));
    end

    // Both resets together in mid-traffic: at their minimum lengths from one instant, with hresetn ending
    // while rst_n is still low, and with hresetn asserted just before rst_n rises so that it ends after the
    // core-in-reset flag has cleared. The first access is sampled at the first hclk edge after hresetn rises.
    $display("resets: both resets together");
    for (int n = 0; n < 6; n++) begin
      string       what;
      real         core_length;
      real         bus_delay;
      real         bus_length;
      bit          write;
      logic [31:0] value;
      logic [31:0] wanted;
      what = $sformatf("resets both (%0d)", n);
      write = n % 2;
      value = 32'h0000_02a0 + n;
      if (n == 0) begin
        core_length = core_reset_min();
        bus_delay = 0.0;
        bus_length = 80.0;
      end else if (n < 4) begin
        core_length = core_reset_min() + (rand32() % 40);
        bus_delay = rand32() % 30;
        bus_length = 80.0 + (rand32() % 20);
      end else begin
        core_length = core_reset_min() + (rand32() % 40);
        bus_delay = core_length - 1.0;
        bus_length = 100.0 + (rand32() % 20);
      end
      set_distinct_registers();
      traffic_on = 1;
      fork
        traffic();
        begin
          wait_cycles(rand_range(80, 300));
          if (n == 0) begin
            @(posedge hclk);
            #(HRESET_RELEASE);
          end else
            #(clk_period * 0.37);
          fork
            core_reset_for(core_length);
            begin
              #(bus_delay);
              ahb_reset_for(bus_length);
              if (write)
                access_after_bus_reset(1'b1, REG_REGION_INDEX, value, 1, what, rdata);
              else begin
                void'(reg_model(REG_LOOP, wanted));
                access_after_bus_reset(1'b0, REG_LOOP, '0, 1, what, rdata);
                check(rdata === wanted, $sformatf("%s: LOOP reads %08h, expected %08h", what, rdata, wanted));
              end
            end
          join
          traffic_on = 0;
        end
      join
      if (write)
        read_back(REG_REGION_INDEX, value, what);
      expect_all_registers($sformatf("resets registers after both resets (%0d)", n));
      final_checks(what);
    end

    reg_write(REG_WEIGHTS, 32'h0000_0302);
    final_checks("resets");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Mixed random traffic with changing registers

  task automatic test_mixed(int phases, int cycles_each);
    int          pool [$];
    logic [31:0] value;
    int          limit_field;
    longint      phase_end;
    bit          disable_done;
    init_regions(0, 16);
    for (int i = 0; i < 160; i++)
      pool.push_back(rand_range(0, 1023));
    // VERIFY_WAIT may not exceed the array's pulse time plus 2
    if (array.pulse_time + 2 < sh_verify_wait)
      reg_write(REG_LOOP, {12'd0, 4'(sh_iter_limit), 8'(array.pulse_time + 2), 8'(sh_iter_period)});
    for (int p = 0; p < phases; p++) begin
      if (p != 0) begin
        reg_write(REG_WEIGHTS, {20'd0, 4'(rand32()), 4'd0, 4'(rand32())});
        limit_field = rand_range(2, 8);
        reg_write(REG_LOOP, {12'd0, 4'(limit_field), 8'(rand_range(16, array.pulse_time + 2)), 8'(rand_range(30, 60))});
        reg_write(REG_AMP_STEP, {16'd0, 8'(rand_range(0, 40)), 8'(rand_range(0, 40))});
        reg_write(REG_AMP_MAX, {16'd0, 8'(rand_range(128, 255)), 8'(rand_range(128, 255))});
      end
      $display("mixed: phase %0d, WS %0d WR %0d ITER_LIMIT %0d VERIFY_WAIT %0d", p, sh_ws, sh_wr, sh_iter_limit,
               sh_verify_wait);
      phase_end = cycle + cycles_each;
      disable_done = 0;
      fork
        begin
          while (cycle < phase_end) begin
            if (bridge.writes_waiting() < 3 && rand_range(0, 5) == 0)
              bridge.push_write(pool[rand_range(0, pool.size() - 1)], rand_line(), rand_range(0, 3),
                                rand_range(0, 9) == 0 ? PASS_NEVER : rand_range(1, 5), 0);
            if (bridge.read_addr_q.size() < 3 && rand_range(0, 3) == 0)
              bridge.push_read(pool[rand_range(0, pool.size() - 1)], 0);
            @(posedge clk);
          end
        end
        begin
          while (cycle < phase_end) begin
            case (rand_range(0, 5))
              0: reg_read(REG_STATUS, value);
              1: reg_read(REG_LINES, value);
              2: reg_read(REG_LOG_STATE, value);
              3: reg_read(REG_EQCOUNT, value);
              4: begin
                if (!disable_done && cycle > phase_end - cycles_each / 2) begin
                  disable_done = 1;
                  reg_write(REG_CTRL, 32'h0);
                  wait_cycles(3);
                  for (int i = 0; i < 40; i++) begin
                    @(posedge clk);
                    if (br_wr_ready !== 1'b0 || br_rd_ready !== 1'b0) begin
                      fail("mixed: ready high while CTRL.ENABLE is 0");
                      break;
                    end
                  end
                  reg_write(REG_CTRL, 32'h1);
                end
              end
              default: wait_hcycles(rand_range(1, 20));
            endcase
          end
        end
      join
      final_checks($sformatf("mixed phase %0d", p));
      check_log_window(log_read_index, log_unread, "mixed log entries");
      reg_write(REG_LOG_POP, log_unread);
      reg_write(REG_STATUS, 32'h3);
    end
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Four-state run: short traffic around a reset of each domain

  task automatic test_fourstate();
    init_regions(0, 16);
    traffic_rows = 64;
    for (int n = 0; n < 2; n++) begin
      traffic_on = 1;
      fork
        traffic();
        begin
          wait_cycles(300);
          #(clk_period * 0.37);
          if (n == 0)
            core_reset_for(core_reset_min());
          else begin
            @(posedge hclk);
            #3;
            ahb_reset_for(80.0);
          end
          wait_cycles(200);
          traffic_on = 0;
        end
      join
      if (n == 0)
        access_after_core_reset("fourstate");
      final_checks("fourstate");
    end
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Words: lines that need no pulse, one changed word in each position, pre-read order, failing counts per lane

  // Cells to change in word w of exhausted line i, few enough that the word is not inverted
  function automatic logic [31:0] fail_pattern(int i, int w);
    if (i % 4 == 3)
      return (rand32() & rand32() & rand32()) | (32'h1 << w);
    return 32'h001f_0000 | (rand32() & rand32() & 32'hffe0_ffff);
  endfunction

  // Lines A and B on bank 2, written after a number of long lines on other banks that keep lower lanes busy
  task automatic bank_turns(int companions);
    int     first_line;
    int     second_line;
    longint pulse_a;
    longint pulse_b;
    longint start_first;
    longint verify_first;
    longint second_pulse;
    longint pre0;
    longint pre1;
    wait_idle(4000, "words: before two lanes on one bank");
    array.clear_events();
    for (int c = 0; c < companions; c++)
      bridge.push_write(line_addr(8 + c, 20 + companions), rand_line(), 0, 6, 0);
    bridge.push_write(line_addr(2, 20 + companions), rand_line(), 0, 2, 0);
    bridge.push_write(line_addr(2, 24 + companions), rand_line(), 0, 2, 0);
    wait_event(EV_BEAT0, line_addr(2, 20 + companions), 0, 800, pulse_a);
    wait_event(EV_BEAT0, line_addr(2, 24 + companions), 0, 800, pulse_b);
    first_line = (pulse_a < pulse_b) ? line_addr(2, 20 + companions) : line_addr(2, 24 + companions);
    second_line = (pulse_a < pulse_b) ? line_addr(2, 24 + companions) : line_addr(2, 20 + companions);
    second_pulse = (pulse_a < pulse_b) ? pulse_b : pulse_a;
    wait_event(EV_BEAT1, first_line, 0, 800, start_first);
    wait_event(EV_READ, first_line, start_first, 800, verify_first);
    void'(array.find_event(EV_READ, second_line, 0, pre0));
    void'(array.find_event(EV_READ, second_line, pre0, pre1));
    if (pre1 >= 0 && pre1 + 4 < start_first && second_pulse > start_first)
      check(second_pulse < verify_first,
            $sformatf("words (%0d lanes busy): pulse of line %04h, waiting since before edge %0d, sent at edge %0d, before the later verify read of line %04h (sent at edge %0d)",
                      companions, second_line, start_first, second_pulse, first_line, verify_first));
    else
      $display("note: words (%0d lanes busy): the two lines did not meet at the bank", companions);
  endtask

  task automatic test_words();
    int           addr;
    logic [511:0] data;
    int unsigned  accepted;
    int unsigned  done;
    longint       order_edge;
    longint       limit;
    longint       at;
    int           words;
    int           trials;
    int           count;

    // Loop bounds live in variables, so that the simulator's compiler does not unroll the loops
    words = 16;
    trials = 6;
    count = 48;
    init_regions(0, 16);
    array.record = 1;

    // Check that unchanged lines need no pulse and that one changed word in any position of either beat does
    $display("words: unchanged lines and one changed word in each position");
    for (int w = 0; w < words; w++) begin
      addr = line_addr(w, 50);
      bridge.push_write(addr, decode_line(get_cells(addr)), 0, 1, 0);
      addr = line_addr(w, 51);
      data = decode_line(get_cells(addr));
      data[32 * w + rand_range(0, 31)] ^= 1'b1;
      bridge.push_write(addr, data, 0, 1, 0);
      addr = line_addr(w, 52);
      data = decode_line(get_cells(addr));
      data[32 * w +: 32] ^= (rand32() & 32'h0f0f_0f0f) | 32'h0000_0100;
      bridge.push_write(addr, data, rand_range(0, 2), 2, 0);
    end
    wait_idle(6000, "words: one changed word");
    for (int i = 0; i < 3 * words; i++)
      bridge.push_read(line_addr(i % words, 50 + i / words), 0);
    wait_idle(2000, "words: read back");

    // The old line is pre-read only once beat 1 is in
    $display("words: pre-reads after the fill");
    for (int j = 0; j < trials; j++) begin
      addr = line_addr((3 * j) % 16, 54);
      accepted = bridge.writes_accepted;
      done = bridge.writes_done;
      bridge.push_write(addr, rand_line(), 6 + 4 * j, 1, 0);
      wait_accepted(accepted + 1, 400, "words: gapped write");
      order_edge = bridge.last_accept_edge;
      limit = cycle + 400;
      while (bridge.writes_done == done && cycle < limit)
        @(posedge clk);
      wait_event(EV_READ, addr, order_edge, 400, at);
      check(at > bridge.last_beat1_edge,
            $sformatf("words: pre-read of line %04h at edge %0d, after beat 1 transferred at edge %0d", addr, at,
                      bridge.last_beat1_edge));
      wait_idle(2000, "words: pre-read order");
    end

    // Exhausted lines spread over every lane, each logged with its failing cells
    $display("words: exhausted lines on every lane");
    reg_write(REG_LOOP, 32'h0002_202e);
    programming_max = 0;
    for (int i = 0; i < count; i++) begin
      addr = line_addr(i % 16, 56 + i / 16);
      data = decode_line(get_cells(addr));
      for (int w = 0; w < words; w++)
        data[32 * w +: 32] ^= fail_pattern(i, w);
      bridge.push_write(addr, data, 0, PASS_NEVER, 0);
    end
    wait_idle(8000, "words: exhausted lines");
    check(programming_max == LANES,
          $sformatf("words: %0d exhausted lines programmed at once, the engine has %0d lanes", programming_max, LANES));
    reg_expect(REG_LOG_STATE, "words LOG_STATE");
    check_log_window(log_read_index, log_unread, "words log entries");
    reg_write(REG_LOG_POP, log_unread);
    reg_write(REG_STATUS, 32'h3);
    reg_write(REG_LOOP, 32'h0008_202e);

    // Check that a pulse waiting for its bank goes before a verify read that asked for the bank later. A short
    // VERIFY_WAIT makes the verify read wait for the bank too.
    $display("words: two lanes on one bank");
    reg_write(REG_LOOP, 32'h0008_1a2e);
    for (int k = 0; k < words / 4; k++)
      bank_turns(k);
    reg_write(REG_LOOP, 32'h0008_202e);
    array.record = 0;
    final_checks("words");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Entry reuse: a line released with forwarded reads still queued, a new line written at once, and the line
  // rewritten into its own entry

  // Wait for lines to be released at the array port
  task automatic wait_released(input int addrs [$], input int timeout, input string what);
    longint limit;
    bit     all_done;
    limit = cycle + timeout;
    do begin
      @(posedge clk);
      all_done = 1;
      foreach (addrs[i])
        if (!line_released(addrs[i]))
          all_done = 0;
    end while (!all_done && cycle < limit);
    check(all_done, $sformatf("%s: %0d lines released within %0d cycles", what, addrs.size(), timeout));
  endtask

  // Rewrite a line and check that it is accepted soon
  task automatic reuse_rewrite(input int addr, input logic [511:0] data, input int pass_iter, input string what);
    int unsigned accepted;
    longint      limit;
    accepted = bridge.writes_accepted;
    bridge.push_write(addr, data, 0, pass_iter, 0);
    limit = cycle + 200;
    while (bridge.writes_accepted == accepted && cycle < limit)
      @(posedge clk);
    check(bridge.writes_accepted != accepted,
          $sformatf("%s: rewrite of line %04h not accepted within 200 cycles, with no read or lane left on the line",
                    what, addr));
  endtask

  // Wait for a line that needs no pulse to leave its entry, about 30 cycles after its pre-read
  task automatic reuse_settle(input int addr, input longint after_edge);
    longint pre_read;
    wait_event(EV_READ, addr, after_edge, 400, pre_read);
    while (cycle < pre_read + 45)
      @(posedge clk);
  endtask

  // One entry: hits queued across the release of its line, then a line that needs no pulse, which must take
  // another entry while the hits wait, and is then rewritten
  task automatic reuse_round(input int addr, input int other, input string what);
    longint pulse;
    longint limit;
    longint at;
    bridge.push_write(addr, rand_line(), 0, 1, 0);
    wait_event(EV_BEAT1, addr, cycle, 800, pulse);
    if (pulse < 0)
      return;

    // Queue eight hits that span the release, which comes about 37 cycles after beat 1
    for (int r = 0; r < 8; r++)
      bridge.push_read(addr, pulse + 25 + r);
    bridge.push_write(other, decode_line(get_cells(other)), 0, 1, pulse + 50);

    // Let the hits drain and the other line leave
    limit = cycle + 400;
    while (bridge.reads_waiting() != 0 && cycle < limit)
      @(posedge clk);
    check(bridge.reads_waiting() == 0, $sformatf("%s: hits of line %04h answered", what, addr));
    reuse_settle(other, pulse);

    // Rewrite the other line, which left its lane at once
    at = cycle;
    reuse_rewrite(other, decode_line(get_cells(other)), 1, what);
    reuse_settle(other, at);
  endtask

  // Walk the allocation through the entries of each group of eight. Each line under test takes the lowest free
  // entry because the lines below it keep programming (ITER_PERIOD 150, never passing until told), and a lane
  // above lane 0 because they hold the lower lanes. The other line of the seventh round takes the group's last
  // entry and moves the allocation to the next group. The first line of a group takes a lane while the holders
  // of the last group are still busy, so the walk ends with entry 0 again. A rewrite that the engine holds
  // shows an entry left in its lane or with reads counted that are gone.
  task automatic test_entry_reuse();
    int     holders [$];
    int     done [$];
    int     addr;
    int     other;
    int     row;
    longint at;
    string  what;
    $display("entries: reuse of each entry at release, with hits queued");
    array.record = 1;
    reg_write(REG_LOOP, 32'h000f_2096);
    for (int g = 0; g <= 8; g++) begin
      array.clear_events();
      row = 40 + g;
      for (int j = 0; j < ((g == 8) ? 1 : 7); j++) begin
        addr = line_addr(j, row);
        other = line_addr(8 + j, row);
        what = $sformatf("entries reuse (line %0d of group %0d)", j, g);
        reuse_round(addr, other, what);
        if (j == 0 && g != 0) begin
          // Check the entry against the old holder in lane 0, then retire the holders and hold lane 0 afresh
          reuse_rewrite(addr, rand_line(), 1, what);
          done = holders;
          foreach (done[i])
            line(done[i]).pass_iter = 1;
          done.push_back(addr);
          wait_released(done, 1000, what);
          wait_cycles(20);

          // Rewrite the retired lines, whose entries must be free
          at = cycle;
          foreach (holders[i])
            reuse_rewrite(holders[i], decode_line(get_cells(holders[i])), 1, what);
          reuse_settle(holders[holders.size() - 1], at);
          holders.delete();
          if (g != 8) begin
            reuse_rewrite(addr, rand_line(), PASS_NEVER, what);
            holders.push_back(addr);
          end
        end else if (j == 6) begin
          // Rewrite the line into the next group and let it pass at once
          reuse_rewrite(addr, rand_line(), 1, what);
          done = {addr};
          wait_released(done, 1000, what);
          wait_cycles(20);
        end else begin
          reuse_rewrite(addr, rand_line(), PASS_NEVER, what);
          holders.push_back(addr);
        end
      end
    end
    wait_idle(4000, "entries reuse");
    reg_write(REG_LOOP, 32'h0008_202e);
    array.record = 0;
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Entries: every entry in use, with bursts of hits, rewrites of held lines read during their fill, and reads at
  // release

  task automatic test_entries();
    int       pool [$];
    int       held [$];
    int       live [$];
    int       total;
    int       count;
    int       addr;
    int       burst;
    int       rewrites;
    int       filling_reads;
    bit       writing;
    bit       gap_seen;
    int       in_flight_max;
    bit       quiet;
    longint   limit;
    int unsigned done;
    line_info ln;

    total = 400;
    count = 96;
    quiet = 0;
    init_regions(0, 16);
    test_entry_reuse();
    for (int i = 0; i < count; i++)
      pool.push_back(line_addr(i % 16, 4 + i / 16));
    writing = 1;
    rewrites = 0;
    filling_reads = 0;
    $display("entries: %0d writes over %0d lines with a read stream on the lines in flight", total, pool.size());
    fork
      // Writes, kept waiting at the port so that the line buffer stays full
      begin
        for (int i = 0; i < total; i++) begin
          while (bridge.writes_waiting() >= 2)
            @(posedge clk);
          held.delete();
          foreach (pool[k]) begin
            ln = find_line(pool[k]);
            if (ln != null && ln.state == ST_WRITTEN)
              held.push_back(pool[k]);
          end
          if (i >= 100 && held.size() != 0 && rand_range(0, 2) == 0) begin
            // Let the read queue drain, so that a read during the fill reaches the head at once
            quiet = 1;
            limit = cycle + 600;
            while (bridge.reads_waiting() != 0 && cycle < limit)
              @(posedge clk);
            done = bridge.writes_done + bridge.writes_waiting() + 1;
            bridge.push_write(held[rand_range(0, held.size() - 1)], rand_line(), rand_range(6, 14), rand_range(3, 6),
                              0);
            rewrites++;
            limit = cycle + 800;
            while (bridge.writes_done < done && cycle < limit)
              @(posedge clk);
            quiet = 0;
          end else
            bridge.push_write(pool[i % pool.size()], rand_line(), rand_range(0, 8), rand_range(4, 8), 0);
          @(posedge clk);
        end
        writing = 0;
      end

      // Bursts of reads of lines in flight
      begin
        while (writing) begin
          if (bridge.read_addr_q.size() < 2 && !quiet) begin
            live.delete();
            foreach (pool[k]) begin
              ln = find_line(pool[k]);
              if (ln != null && (ln.state == ST_WRITTEN || ln.state == ST_PROG))
                live.push_back(pool[k]);
            end
            if (live.size() != 0) begin
              addr = live[rand_range(0, live.size() - 1)];
              burst = rand_range(3, 8);
              for (int r = 0; r < burst; r++)
                bridge.push_read(addr, 0);

              // Leave each burst alone in the read queue, so that its hits pile up on one entry
              while (bridge.reads_waiting() != 0 && writing)
                @(posedge clk);
            end
          end
          @(posedge clk);
        end
      end

      // A read of a line between its two beats, ahead of the stream
      begin
        gap_seen = 0;
        in_flight_max = 0;
        while (writing) begin
          if (in_flight > in_flight_max)
            in_flight_max = in_flight;
          if (bridge.write_active && bridge.write_beat == 1 && bridge.write_gap > 3) begin
            if (!gap_seen) begin
              bridge.push_read_first(bridge.write_addr);
              filling_reads++;
            end
            gap_seen = 1;
          end else
            gap_seen = 0;
          @(posedge clk);
        end
      end
    join
    $display("entries: %0d rewrites of held lines, %0d reads during a fill, %0d reads answered", rewrites,
             filling_reads, bridge.responses);
    check(in_flight_max == 64, $sformatf("entries: %0d lines held at once, the engine has 64 entries", in_flight_max));
    final_checks("entries");
  endtask

  // --------------------------------------------------------------------------------------------------------------
  // Run control

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    clk_period = 9.259;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.259;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_rng(seed);
    hclk_phase = real'(rand32() % 20000) / 1000.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    init_state();
    watchdog_limit = 200000;
    trace_limit = 0;
    void'($value$plusargs("trace=%d", trace_limit));
    verbose = (trace_limit > 0);
    if ($test$plusargs("rdata_x"))
      array.idle_unknown = 1;
    $display("bench: test %s, clk %0.3f ns, hclk 20 ns with phase %0.3f ns, seed %0d", test, clk_period, hclk_phase,
             seed);

    // Run a few cycles out of reset first. A simulator that starts every flop at 0 leaves the reset synchronizer
    // outputs asserted from time 0, and flops behind clock gates then never see a reset edge.
    wait_hcycles(4);
    #(3.0);

    // Both resets together from an arbitrary state, each for its minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset();
    fork
      begin
        #(core_reset_min() + 0.3 * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(80.0 + 1.0);
        hresetn = 1'b1;
      end
    join
    wait_hcycles(3);
    wait_cycles(2);

    case (test)
      "workload": begin
        watchdog_limit = 20000;
        test_workload();
      end
      "reads": begin
        watchdog_limit = 20000;
        test_reads();
      end
      "cancel": begin
        watchdog_limit = 40000;
        test_cancel();
      end
      "ordering": begin
        watchdog_limit = 40000;
        test_ordering();
      end
      "storm": begin
        watchdog_limit = 60000;
        test_storm();
      end
      "limits": begin
        watchdog_limit = 60000;
        test_limits();
      end
      "registers": begin
        watchdog_limit = 30000;
        test_registers();
      end
      "resets": begin
        watchdog_limit = 60000;
        test_resets();
      end
      "mixed": begin
        watchdog_limit = 60000;
        test_mixed(4, 2500);
      end
      "words": begin
        watchdog_limit = 40000;
        test_words();
      end
      "entries": begin
        watchdog_limit = 60000;
        test_entries();
      end
      "fourstate": begin
        watchdog_limit = 20000;
        test_fourstate();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
