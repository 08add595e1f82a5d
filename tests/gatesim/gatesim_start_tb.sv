// Start-state testbench of a routed netlist

`timescale 1ns/1ps

`include "wve_tb_pkg.sv"
`include "wve_array_model.sv"
`include "wve_bridge_driver.sv"
`include "wve_ahb_driver.sv"
`include "read_bit_flop.svh"

module gatesim_start_tb;

  import wve_tb_pkg::*;

  localparam real CLK_PERIOD = 9.259;
  localparam real HCLK_PERIOD = 20.0;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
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

  assign ahb_hready = ahb_hreadyout;

  // Clocks
  initial begin
    clk = 1'b0;
    #1;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #4.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (nopulse_addr.size() != 0)
      settle_nopulse();

  // Check control outputs after reset
  bit out_of_reset;
  int unknown_edges;

  always @(posedge clk)
    if (out_of_reset && $isunknown({br_wr_ready, br_rd_ready, br_rsp_valid, arr_cmd_valid, arr_cancel})) begin
      if (unknown_edges == 0)
        fail($sformatf("unknown control output at edge %0d", cycle));
      unknown_edges++;
    end

  always @(posedge clk)
    if (cycle > 40000) begin
      fail("watchdog: the run did not end");
      finish_run();
    end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb.access(1'b1, addr, data, 3'd2, 1'b0, rdata, error, aborted);
    check(!error && !aborted, $sformatf("register write %03h = %08h completes", addr, data));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] wanted, string what);
    logic [31:0] seen;
    bit          error;
    bit          aborted;
    ahb.access(1'b0, addr, '0, 3'd2, 1'b0, seen, error, aborted);
    check(!error && !aborted && seen === wanted,
          $sformatf("%s: register %03h reads %08h, expected %08h", what, addr, seen, wanted));
    $display("start: %s, register %03h reads %08h", what, addr, seen);
  endtask

  task automatic flop_expect(logic wanted, string what);
`ifdef READ_BIT_Q
    check(`READ_BIT_Q === wanted, $sformatf("%s: NO_LATE_CANCEL flop holds %b, expected %b", what, `READ_BIT_Q,
                                            wanted));
    $display("start: %s, NO_LATE_CANCEL flop holds %b", what, `READ_BIT_Q);
`endif
  endtask

  function automatic void finish_run();
    if (finished)
      return;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("GATESIM PASS");
    else
      $display("GATESIM FAIL");
    finished = 1;
    $finish;
  endfunction

  initial begin
    int          total;
    int          addr;
    longint      limit;
    logic [31:0] region;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    init_state();
`ifdef READ_BIT_Q
    $display("start: NO_LATE_CANCEL is held by %s", `READ_BIT_NAME);
`else
    $display("start: no NO_LATE_CANCEL flop, CTRL bit 3 must read 0 and ignore writes");
`endif

    // Run from the start state, then reset both domains
    #0.5;
`ifdef READ_BIT_Q
    $display("start: at time 0 the read data bit 3 register holds %b and the NO_LATE_CANCEL flop %b", `READ_DATA_Q,
             `READ_BIT_Q);
`else
    $display("start: at time 0 the read data bit 3 register holds %b", `READ_DATA_Q);
`endif
    repeat (6) @(posedge hclk);
    #3.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset();
    fork
      #(16.0 * CLK_PERIOD + 3.0) rst_n = 1'b1;
      #(81.0) hresetn = 1'b1;
    join
    flop_expect(1'b0, "at the release of rst_n");
    repeat (4) @(posedge hclk);
    repeat (2) @(posedge clk);
    out_of_reset = 1;

    // Check the registers after reset
    reg_expect(REG_CTRL, 32'h1, "CTRL after reset");
    flop_expect(1'b0, "after reset");

    // Write lines and read them back
    total = 8;
    for (int r = 0; r < 2; r++) begin
      region = {16'd0, 8'(rand32()), 8'(rand32())};
      reg_write(REG_REGION_INDEX, r);
      reg_write(REG_REGION_DATA, region);
      region_set[r] = region[7:0];
      region_reset[r] = region[15:8];
    end
    $display("start: %0d lines written and read back", total);
    for (int i = 0; i < total; i++) begin
      addr = line_addr(i, 1 + i % 6);
      bridge.push_write(addr, rand_line(), rand_range(0, 2), rand_range(1, 3), 0);
      bridge.push_read(addr, 0);
    end
    limit = cycle + 6000;
    while (!(bridge.idle() && in_flight == 0 && array.idle()) && cycle < limit)
      @(posedge clk);
    check(cycle < limit, $sformatf("traffic ends, %0d lines in flight", in_flight));
    for (int i = 0; i < total; i++)
      bridge.push_read(line_addr(i, 1 + i % 6), 0);
    limit = cycle + 2000;
    while (!bridge.idle() && cycle < limit)
      @(posedge clk);
    check(bridge.responses == 2 * total, $sformatf("%0d of %0d reads answered", bridge.responses, 2 * total));
    reg_expect(REG_LINES, total, "LINES after the traffic");
    flop_expect(1'b0, "after the traffic");

    // Write and clear bit 3
`ifdef READ_BIT_Q
    reg_write(REG_CTRL, 32'h9);
    reg_expect(REG_CTRL, 32'h9, "CTRL after writing 0x9");
    flop_expect(1'b1, "after writing CTRL 0x9");
`else
    reg_write(REG_CTRL, 32'h9);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing 0x9");
`endif
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing 0x1");
    flop_expect(1'b0, "after writing CTRL 0x1");
    finish_run();
  end

endmodule
