// AHB-Lite master

`ifndef WVE_AHB_DRIVER_SV
`define WVE_AHB_DRIVER_SV

`timescale 1ns/1ps

module wve_ahb_driver (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        ahb_hsel,
    output logic [11:0] ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    input  logic [31:0] ahb_hrdata
);

  import wve_tb_pkg::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // Outputs change this long after an hclk edge. Tasks run from initial blocks, where a simulator may turn
  // non-blocking assignments into blocking ones, so a skew keeps them off the sampling edge.
  localparam real DRIVE_SKEW = 1.0;

  logic        select_q;
  logic [11:0] address_q;
  logic [1:0]  trans_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [31:0] wdata_q;

  // The master drives idle while it is in reset
  assign ahb_hsel   = (hresetn === 1'b1) ? select_q : 1'b0;
  assign ahb_htrans = (hresetn === 1'b1) ? trans_q : HTRANS_IDLE;
  assign ahb_haddr  = address_q;
  assign ahb_hwrite = write_q;
  assign ahb_hsize  = size_q;
  assign ahb_hwdata = wdata_q;

  longint      hcycle;
  int          phase;
  bit          owner;
  bit          armed;
  bit          error_second;
  int unsigned accesses;
  int unsigned errors;
  int unsigned aborts;
  longint      last_done_edge;
  realtime     address_time;

  initial begin
    select_q = 1'b0;
    address_q = '0;
    trans_q = HTRANS_IDLE;
    write_q = 1'b0;
    size_q = 3'd2;
    wdata_q = '0;
    phase = 0;
    owner = 0;
  end

  function automatic logic [31:0] noise(int salt);
    return mix(hcycle * 13 + salt);
  endfunction

  // Wait for the data phase to end; returns 0 when reset cut it short
  task automatic data_phase(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                            output bit aborted);
    int waits;
    waits = 0;
    aborted = 0;
    error = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        error = (ahb_hresp === 1'b1);
        if (verbose)
          $display("ahb: %03h done at hclk edge %0d rdata %08h", address, hcycle, rdata);
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %03h does not complete", address));
        aborted = 1;
        break;
      end
    end
  endtask

  // One transfer; aligned means the caller stands just after an hclk edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, input bit aligned,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    while (owner)
      @(posedge hclk);
    owner = 1;
    if (!aligned)
      @(posedge hclk);
    rdata = '0;
    error = 0;
    aborted = 0;

    // Address phase, taken at an edge with hready high
    #(DRIVE_SKEW);
    select_q = 1'b1;
    trans_q = HTRANS_NONSEQ;
    address_q = address;
    write_q = write;
    size_q = size;
    phase = 1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        address_time = $realtime;
        break;
      end
    end

    // Data phase
    if (!aborted) begin
      #(DRIVE_SKEW);
      select_q = 1'b0;
      trans_q = HTRANS_IDLE;
      address_q = 12'(noise(1));
      write_q = 1'(noise(2));
      wdata_q = wdata;
      phase = 2;
      data_phase(address, rdata, error, aborted);
    end

    phase = 0;
    #(DRIVE_SKEW);
    select_q = 1'b0;
    trans_q = HTRANS_IDLE;
    wdata_q = noise(3);
    accesses++;
    if (aborted)
      aborts++;
    if (error)
      errors++;
    last_done_edge = hcycle;
    if (!aborted && !error && !write && $isunknown(rdata))
      fail($sformatf("AHB read data of %03h unknown", address));
    owner = 0;
  endtask

  // Two transfers with the second address phase during the first data phase
  task automatic access_pair(input bit write0, input logic [11:0] address0, input logic [31:0] wdata0,
                             input bit write1, input logic [11:0] address1, input logic [31:0] wdata1,
                             output logic [31:0] rdata0, output bit error0,
                             output logic [31:0] rdata1, output bit error1, output bit aborted);
    int waits;
    while (owner)
      @(posedge hclk);
    owner = 1;
    @(posedge hclk);
    aborted = 0;
    error0 = 0;
    error1 = 0;
    rdata0 = '0;
    rdata1 = '0;
    #(DRIVE_SKEW);
    select_q = 1'b1;
    trans_q = HTRANS_NONSEQ;
    address_q = address0;
    write_q = write0;
    size_q = 3'd2;
    phase = 1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1 || ahb_hreadyout === 1'b1)
        break;
    end
    aborted = (hresetn !== 1'b1);

    // Second address phase beside the first data phase
    if (!aborted) begin
      #(DRIVE_SKEW);
      address_q = address1;
      write_q = write1;
      trans_q = (address1 == address0 + 12'd4) ? HTRANS_SEQ : HTRANS_NONSEQ;
      wdata_q = wdata0;
      phase = 2;
      waits = 0;
      forever begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          rdata0 = ahb_hrdata;
          error0 = (ahb_hresp === 1'b1);
          break;
        end
        waits++;
        if (waits > 400) begin
          fail("AHB pipelined transfer does not complete");
          aborted = 1;
          break;
        end
      end
    end
    if (!aborted) begin
      #(DRIVE_SKEW);
      select_q = 1'b0;
      trans_q = HTRANS_IDLE;
      address_q = 12'(noise(1));
      write_q = 1'(noise(2));
      wdata_q = wdata1;
      data_phase(address1, rdata1, error1, aborted);
    end
    phase = 0;
    #(DRIVE_SKEW);
    select_q = 1'b0;
    trans_q = HTRANS_IDLE;
    accesses += 2;
    owner = 0;
  endtask

  // Cycles of bus traffic that this slave must ignore
  task automatic foreign_traffic(int cycles);
    while (owner)
      @(posedge hclk);
    owner = 1;
    phase = 3;
    repeat (cycles) begin
      @(posedge hclk);
      #(DRIVE_SKEW);
      case (noise(4) % 3)
        0: begin
          select_q = 1'b0;
          trans_q = HTRANS_NONSEQ;
        end
        1: begin
          select_q = 1'b1;
          trans_q = HTRANS_IDLE;
        end
        default: begin
          select_q = 1'b1;
          trans_q = HTRANS_BUSY;
        end
      endcase
      address_q = 12'(noise(5)) & 12'hffc;
      write_q = 1'(noise(6));
      size_q = 3'd2;
      wdata_q = noise(7);
    end
    @(posedge hclk);
    #(DRIVE_SKEW);
    select_q = 1'b0;
    trans_q = HTRANS_IDLE;
    phase = 0;
    owner = 0;
  endtask

  // Response rules and idle state
  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    if (hresetn !== 1'b1) begin
      if (armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave not idle during hresetn (hclk edge %0d)", hcycle));
      armed = 1;
      error_second = 0;
    end else if (armed) begin
      if (error_second) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          fail($sformatf("ERROR response without its second cycle (hclk edge %0d)", hcycle));
        error_second = 0;
      end else if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout === 1'b1)
          fail($sformatf("ERROR response without its first cycle (hclk edge %0d)", hcycle));
        else
          error_second = 1;
      end
      if (((phase == 0 && !owner) || phase == 3) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave stalls or answers with no transfer (hclk edge %0d)", hcycle));
    end
  end

endmodule

`endif
