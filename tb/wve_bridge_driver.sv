// Bridge master and read scoreboard

`ifndef WVE_BRIDGE_DRIVER_SV
`define WVE_BRIDGE_DRIVER_SV

`timescale 1ns/1ps

module wve_bridge_driver (
    input  logic         clk,
    input  logic         rst_n,
    output logic         br_wr_valid,
    output logic         br_wr_last,
    output logic [15:0]  br_wr_addr,
    output logic [255:0] br_wr_data,
    input  logic         br_wr_ready,
    output logic         br_rd_valid,
    output logic [15:0]  br_rd_addr,
    input  logic         br_rd_ready,
    input  logic         br_rsp_valid,
    input  logic         br_rsp_last,
    input  logic [255:0] br_rsp_data
);

  import wve_tb_pkg::*;

  // Write requests
  int           write_addr_q [$];
  logic [511:0] write_data_q [$];
  int           write_gap_q [$];
  int           write_pass_q [$];
  longint       write_start_q [$];

  // Write in progress
  bit           write_active;
  int           write_addr;
  logic [511:0] write_data;
  int           write_gap;
  int           write_pass;
  int           write_beat;
  bit           write_fresh;
  int unsigned  writes_accepted;
  int unsigned  writes_done;
  int unsigned  writes_lost;
  longint       last_accept_edge;
  longint       last_beat1_edge;

  // Read requests
  int           read_addr_q [$];
  longint       read_start_q [$];
  bit           read_active;
  int           read_addr;
  int unsigned  reads_registered;
  longint       last_read_edge;
  longint       read_edges [$];

  // Expected responses in request order
  logic [511:0] expect_first [$];
  logic [511:0] expect_second [$];
  bit           expect_checked [$];
  int           expect_addr [$];
  longint       expect_edge [$];
  bit           response_beat1;
  logic [255:0] response_beat0;
  longint       response_edges [$];
  int unsigned  responses;
  int unsigned  responses_checked;
  int           latency_max;

  // Options
  int           inject_error;
  bit           idle_random;
  bit           armed;
  int           since_reset;
  bit           ready_fault_seen;
  int           fill_addr;
  longint       fill_until;

  initial begin
    write_active = 0;
    read_active = 0;
    response_beat1 = 0;
    idle_random = 1;
    since_reset = 0;
    last_accept_edge = -1;
    last_beat1_edge = -1;
    last_read_edge = -1;
    fill_until = -1;
    br_wr_valid = 1'b0;
    br_wr_last = 1'b0;
    br_wr_addr = '0;
    br_wr_data = '0;
    br_rd_valid = 1'b0;
    br_rd_addr = '0;
    inject_error = 0;
    if ($value$plusargs("inject_error=%d", inject_error) && inject_error != 0)
      $display("bridge: the expected value of read %0d is corrupted on purpose", inject_error + 2);
  end

  function automatic void push_write(int addr, logic [511:0] data, int gap, int pass_iter, longint start_edge);
    write_addr_q.push_back(addr);
    write_data_q.push_back(data);
    write_gap_q.push_back(gap);
    write_pass_q.push_back(pass_iter);
    write_start_q.push_back(start_edge);
  endfunction

  function automatic void push_read(int addr, longint start_edge);
    read_addr_q.push_back(addr);
    read_start_q.push_back(start_edge);
  endfunction

  // A read that goes ahead of those not yet presented
  function automatic void push_read_first(int addr);
    read_addr_q.push_front(addr);
    read_start_q.push_front(0);
  endfunction

  function automatic bit idle();
    return !write_active && write_addr_q.size() == 0 && !read_active && read_addr_q.size() == 0 &&
           expect_first.size() == 0;
  endfunction

  function automatic int writes_waiting();
    return write_addr_q.size() + (write_active ? 1 : 0);
  endfunction

  function automatic int reads_waiting();
    return read_addr_q.size() + (read_active ? 1 : 0) + expect_first.size();
  endfunction

  function automatic void drop_requests();
    write_addr_q.delete();
    write_data_q.delete();
    write_gap_q.delete();
    write_pass_q.delete();
    write_start_q.delete();
    read_addr_q.delete();
    read_start_q.delete();
  endfunction

  function automatic logic [255:0] noise(int salt);
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = idle_random ? mix(cycle * 17 + salt * 8 + w) : 32'h0;
    return value;
  endfunction

  // Reads of the line registered at the write's order edge return the write; they hit its entry
  function automatic void reorder_reads(int addr, longint order_edge);
    foreach (expect_addr[i]) begin
      if (expect_addr[i] == addr && expect_edge[i] >= order_edge) begin
        expect_first[i] = write_data;
        expect_second[i] = write_data;
        expect_checked[i] = 1;
        note_read_kind(expect_edge[i], RD_HIT);
        foreach (miss_addr[j])
          if (miss_addr[j] == addr && miss_edge[j] == expect_edge[i]) begin
            miss_addr.delete(j);
            miss_edge.delete(j);
            miss_buffer_events.delete(j);
            break;
          end
      end
    end
  endfunction

  // Read registered at this edge
  function automatic void register_read(int addr);
    logic [511:0] first;
    logic [511:0] second;
    bit           checked;
    int           kind;
    expect_read(addr, first, second, checked, kind);
    reads_registered++;
    if (inject_error != 0 && reads_registered == inject_error + 2) begin
      first[5] = ~first[5];
      second[5] = ~second[5];
    end
    expect_first.push_back(first);
    expect_second.push_back(second);
    expect_checked.push_back(checked);
    expect_addr.push_back(addr);
    expect_edge.push_back(cycle);
    note_read(addr, kind);
    if (kind == RD_MISS) begin
      miss_addr.push_back(addr);
      miss_edge.push_back(cycle);
      miss_buffer_events.push_back(buffer_events);
    end
    last_read_edge = cycle;
    read_edges.push_back(cycle);
    if (reads_outstanding.exists(addr))
      reads_outstanding[addr]++;
    else
      reads_outstanding[addr] = 1;
  endfunction

  function automatic void bridge_step();
    bit in_reset;
    in_reset = (rst_n !== 1'b1);
    if (in_reset) begin
      since_reset = 0;
      armed = 1;
    end else if (since_reset < 1000000)
      since_reset++;

    // Ready low in reset and for the synchronizer's two cycles after
    if (armed && since_reset <= 2 && (br_wr_ready !== 1'b0 || br_rd_ready !== 1'b0)) begin
      if (!ready_fault_seen)
        fail($sformatf("bridge ready high during reset or within two cycles after it (edge %0d)", cycle));
      ready_fault_seen = 1;
    end

    // Write channel
    if (write_active) begin
      if (in_reset) begin
        if (write_beat == 1) begin
          writes_lost++;
          write_active = 0;
        end
        fill_fresh_addr = -1;
      end else if (br_wr_valid === 1'b1 && br_wr_ready === 1'b1) begin
        if (write_beat == 0) begin
          if (write_fresh)
            fail($sformatf("br_wr_ready high at the first edge of line %04h (edge %0d)", write_addr, cycle));
          // The write is ordered at the edge that raised br_wr_ready, one before this transfer
          accept_write(write_addr, write_data, write_pass, cycle - 1);
          reorder_reads(write_addr, cycle - 1);
          buffer_events++;
          writes_accepted++;
          last_accept_edge = cycle - 1;
          write_beat = 1;
          if (line(write_addr).fresh)
            fill_fresh_addr = write_addr;
        end else begin
          buffer_events++;
          write_active = 0;
          writes_done++;
          last_beat1_edge = cycle;
          fill_fresh_addr = -1;
        end
      end
    end
    write_fresh = 0;

    if (!write_active && write_addr_q.size() != 0 && write_start_q[0] <= cycle) begin
      write_active = 1;
      write_addr = write_addr_q.pop_front();
      write_data = write_data_q.pop_front();
      write_gap = write_gap_q.pop_front();
      write_pass = write_pass_q.pop_front();
      void'(write_start_q.pop_front());
      write_beat = 0;
      write_fresh = 1;
    end

    if (write_active && write_beat == 0) begin
      br_wr_valid <= 1'b1;
      br_wr_last <= 1'b0;
      br_wr_addr <= 16'(write_addr);
      br_wr_data <= write_data[255:0];
    end else if (write_active && write_gap > 0) begin
      write_gap--;
      br_wr_valid <= 1'b0;
      br_wr_last <= idle_random ? 1'(cycle) : 1'b0;
      br_wr_addr <= 16'(noise(1));
      br_wr_data <= noise(2);
    end else if (write_active) begin
      br_wr_valid <= 1'b1;
      br_wr_last <= 1'b1;
      br_wr_addr <= idle_random ? 16'(noise(3)) : 16'(write_addr);
      br_wr_data <= write_data[511:256];
    end else begin
      br_wr_valid <= 1'b0;
      br_wr_last <= idle_random ? 1'(cycle) : 1'b0;
      br_wr_addr <= 16'(noise(4));
      br_wr_data <= noise(5);
    end

    // Mark edges where a read waits on a line that is filling; the fill ends a few cycles after beat 1
    if (write_active && write_beat == 1) begin
      fill_addr = write_addr;
      fill_until = cycle + 8;
    end
    if (cycle <= fill_until)
      foreach (expect_addr[i])
        if (expect_addr[i] == fill_addr)
          filling_hit_edge = cycle;

    // Read channel
    if (read_active && !in_reset && br_rd_valid === 1'b1 && br_rd_ready === 1'b1) begin
      register_read(read_addr);
      read_active = 0;
    end
    if (!read_active && read_addr_q.size() != 0 && read_start_q[0] <= cycle) begin
      read_active = 1;
      read_addr = read_addr_q.pop_front();
      void'(read_start_q.pop_front());
    end
    if (read_active) begin
      br_rd_valid <= 1'b1;
      br_rd_addr <= 16'(read_addr);
    end else begin
      br_rd_valid <= 1'b0;
      br_rd_addr <= 16'(noise(6));
    end

    // Responses
    if (in_reset) begin
      if (br_rsp_valid !== 1'b0)
        fail($sformatf("br_rsp_valid not low during reset (edge %0d)", cycle));
      expect_first.delete();
      expect_second.delete();
      expect_checked.delete();
      expect_addr.delete();
      expect_edge.delete();
      reads_outstanding.delete();
      response_beat1 = 0;
    end else if (response_beat1) begin
      response_beat1 = 0;
      if (br_rsp_valid !== 1'b1 || br_rsp_last !== 1'b1) begin
        fail($sformatf("response beat 1 of line %04h missing on the cycle after beat 0 (edge %0d)",
                       expect_addr[0], cycle));
      end else if (expect_checked[0]) begin
        logic [511:0] seen;
        seen = {br_rsp_data, response_beat0};
        if (seen !== expect_first[0] && seen !== expect_second[0])
          fail($sformatf("read of line %04h registered at edge %0d returned wrong data (%0d words differ); %s",
                         expect_addr[0], expect_edge[0], count_word_differences(seen, expect_first[0]),
                         explain_response(expect_addr[0], seen)));
        else
          pass();
        responses_checked++;
      end
      responses++;
      reads_outstanding[expect_addr[0]]--;
      expect_first.pop_front();
      expect_second.pop_front();
      expect_checked.pop_front();
      expect_addr.pop_front();
      void'(expect_edge.pop_front());
    end else if (armed && br_rsp_valid === 1'b1) begin
      if (expect_first.size() == 0)
        fail($sformatf("response with no read outstanding (edge %0d)", cycle));
      else begin
        if (br_rsp_last !== 1'b0)
          fail($sformatf("response of line %04h starts with br_rsp_last set", expect_addr[0]));
        response_beat0 = br_rsp_data;
        response_beat1 = 1;
        response_edges.push_back(cycle);
        if (int'(cycle - expect_edge[0]) > latency_max)
          latency_max = int'(cycle - expect_edge[0]);
      end
    end
  endfunction

  function automatic int count_word_differences(logic [511:0] seen, logic [511:0] wanted);
    int n;
    n = 0;
    for (int w = 0; w < 16; w++)
      if (seen[32*w +: 32] !== wanted[32*w +: 32])
        n++;
    return n;
  endfunction

  always @(posedge clk)
    bridge_step();

endmodule

`endif
