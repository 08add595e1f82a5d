// Resistive array model

`ifndef WVE_ARRAY_MODEL_SV
`define WVE_ARRAY_MODEL_SV

`timescale 1ns/1ps

module wve_array_model (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         arr_cmd_valid,
    input  logic [1:0]   arr_cmd,
    input  logic [3:0]   arr_bank,
    input  logic [11:0]  arr_row,
    input  logic         arr_beat,
    input  logic [7:0]   arr_set_amp,
    input  logic [7:0]   arr_reset_amp,
    input  logic         arr_cancel,
    input  logic [3:0]   arr_cancel_bank,
    input  logic [263:0] arr_wdata,
    input  logic [263:0] arr_wen,
    output logic [15:0]  arr_bank_busy,
    output logic         arr_rvalid,
    output logic [263:0] arr_rdata
);

  import wve_tb_pkg::*;

  localparam logic [1:0] CMD_READ  = 2'b01;
  localparam logic [1:0] CMD_PULSE = 2'b10;

  // Event kinds
  localparam int EV_READ   = 0;
  localparam int EV_BEAT0  = 1;
  localparam int EV_BEAT1  = 2;
  localparam int EV_HALF   = 3;
  localparam int EV_ABORT  = 4;
  localparam int EV_DONE   = 5;

  int  read_latency;
  int  pulse_time;
  bit  armed;
  bit  idle_unknown;

  // Pulse beat 0 waiting for its beat 1
  bit           half_valid;
  int           half_bank;
  int           half_row;
  logic [263:0] half_wdata;
  logic [263:0] half_wen;
  logic [7:0]   half_set_amp;
  logic [7:0]   half_reset_amp;
  longint       half_edge;

  // Pulse in progress per bank
  bit           run_valid [16];
  int           run_left [16];
  int           run_addr [16];
  logic [527:0] run_wdata [16];
  logic [527:0] run_wen [16];
  bit           run_replay [16];
  longint       run_start [16];
  longint       run_end [16];
  bit [15:0]    busy;

  // Read returns in command order
  longint       return_edge [$];
  logic [263:0] return_data [$];
  bit           return_preread [$];

  // Event log for directed tests
  bit           record;
  longint       event_edge [$];
  int           event_kind [$];
  int           event_addr [$];
  int           event_beat [$];

  // Statistics
  int unsigned  read_count;
  int unsigned  pulse_count;
  int unsigned  abort_count;
  int unsigned  half_cancel_count;

  initial begin
    read_latency = 4;
    pulse_time = 30;
    if ($value$plusargs("rd_lat=%d", read_latency))
      $display("array: read latency %0d cycles", read_latency);
    if ($value$plusargs("pulse_time=%d", pulse_time))
      $display("array: pulse time %0d cycles", pulse_time);
    for (int b = 0; b < 16; b++) begin
      run_valid[b] = 0;
      run_end[b] = -100;
    end
    busy = '0;
    arr_bank_busy = '0;
    arr_rvalid = 1'b0;
    arr_rdata = '0;
  end

  function automatic void note_event(int kind, int addr, int beat);
    if (!record)
      return;
    event_edge.push_back(cycle);
    event_kind.push_back(kind);
    event_addr.push_back(addr);
    event_beat.push_back(beat);
  endfunction

  function automatic void clear_events();
    event_edge.delete();
    event_kind.delete();
    event_addr.delete();
    event_beat.delete();
  endfunction

  // Find the first event of a kind and line after an edge
  function automatic bit find_event(int kind, int addr, longint after_edge, output longint at_edge);
    foreach (event_edge[i]) begin
      if (event_edge[i] > after_edge && event_kind[i] == kind && (addr < 0 || event_addr[i] == addr)) begin
        at_edge = event_edge[i];
        return 1;
      end
    end
    at_edge = -1;
    return 0;
  endfunction

  // Count events of a kind for a bank in an edge range
  function automatic int count_events(int kind, int bank, longint first_edge, longint last_edge);
    int n;
    n = 0;
    foreach (event_edge[i])
      if (event_edge[i] >= first_edge && event_edge[i] <= last_edge && event_kind[i] == kind &&
          (bank < 0 || (event_addr[i] & 15) == bank))
        n++;
    return n;
  endfunction

  // Lookup, 6 cycles for each line ahead, one pulse that cannot be cancelled, own two slots
  function automatic int read_bound();
    return 1 + 6 * (8 - 1) + (pulse_time + 2) + 2;
  endfunction

  function automatic bit idle();
    if (half_valid || return_edge.size() != 0)
      return 0;
    for (int b = 0; b < 16; b++)
      if (run_valid[b])
        return 0;
    return 1;
  endfunction

  function automatic int pass_threshold(int addr, int seq, int position, int pass_iter);
    return 1 + int'(mix(addr * 32'd1000003 + seq * 32'd7919 + position) % pass_iter);
  endfunction

  function automatic logic [263:0] filler();
    logic [263:0] value;
    for (int w = 0; w < 9; w++)
      value[32*w +: 32] = mix(cycle * 9 + w);
    return value;
  endfunction

  // Verify reads decide release or exhaustion
  function automatic void evaluate_line(int addr, line_info ln, longint at_edge);
    ln.pulse_done = 0;
    if (ln.mask == '0)
      release_line(addr, ln, at_edge + read_latency, 0);
    else if (ln.pulses >= sh_iter_limit)
      release_line(addr, ln, at_edge + read_latency, 1);
  endfunction

  function automatic void do_read(int bank, int row, int beat);
    int           addr;
    logic [527:0] value;
    logic [527:0] pulsed;
    logic [263:0] data;
    line_info     ln;
    addr = line_addr(bank, row);
    value = get_cells(addr);
    data = value[264*beat +: 264];

    // Check that a new line is pre-read only after its fill. With no host read of the line waiting, a read of it
    // between its two beats can only be a pre-read.
    if (addr == fill_fresh_addr && !(reads_outstanding.exists(addr) && reads_outstanding[addr] > 0))
      fail($sformatf("pre-read of line %04h at edge %0d, before its beat 1 transferred", addr, cycle));
    ln = find_line(addr);
    if (pulsed_unread.exists(addr)) begin
      pulsed = pulsed_unread[addr];
      pulsed[264*beat +: 264] = '0;
      pulsed_unread[addr] = pulsed;
    end
    if (lines.exists(addr)) begin
      ln = lines[addr];
      if (ln.state == ST_WRITTEN)
        ln.preread[beat] = 1'b1;
      // Replay a cancelled pulse before the line is read again
      if (ln.state == ST_PROG && ln.replay)
        fail($sformatf("read of line %04h at edge %0d while its cancelled pulse waits for its replay", addr, cycle));
      if (ln.state == ST_PROG && ln.pulse_done) begin
        if (cycle < ln.pulse_edge + sh_verify_wait)
          fail($sformatf("verify read of line %04h at edge %0d, %0d cycles after pulse beat 1 (VERIFY_WAIT %0d)",
                         addr, cycle, cycle - ln.pulse_edge, sh_verify_wait));
        ln.mask[264*beat +: 264] = ln.mask[264*beat +: 264] & (data ^ ln.target[264*beat +: 264]);
        ln.verified[beat] = 1'b1;
        if (ln.verified == 2'b11)
          evaluate_line(addr, ln, cycle);
      end
    end

    // Match a certain miss to its last array command; a hit ahead that waits for a fill is outside the bound
    if (beat == 1) begin
      foreach (miss_addr[i]) begin
        if (miss_addr[i] == addr) begin
          int wait_cycles;
          int allowance;
          wait_cycles = int'(cycle - miss_edge[i]);
          allowance = buffer_events - miss_buffer_events[i];
          if (filling_hit_edge >= miss_edge[i])
            reads_exempt++;
          else begin
            if (wait_cycles > read_wait_max)
              read_wait_max = wait_cycles;
            if (wait_cycles > read_bound() + allowance)
              fail($sformatf("host read of line %04h registered at edge %0d sends its last command at edge %0d (bound %0d + %0d line-buffer cycles)",
                             addr, miss_edge[i], cycle, read_bound(), allowance));
            else
              pass();
          end
          miss_addr.delete(i);
          miss_edge.delete(i);
          miss_buffer_events.delete(i);
          break;
        end
      end
    end

    return_preread.push_back(ln != null && ln.state == ST_WRITTEN);
    return_edge.push_back(cycle + read_latency);
    return_data.push_back(data);
    read_count++;
    note_event(EV_READ, addr, beat);
  endfunction

  function automatic void start_pulse(int bank);
    int           addr;
    logic [527:0] wdata;
    logic [527:0] wen;
    logic [527:0] coded;
    logic [527:0] enable;
    logic [527:0] present;
    int           eq;
    int           k;
    line_info     ln;
    addr = line_addr(bank, half_row);
    wdata = {arr_wdata, half_wdata};
    wen = {arr_wen, half_wen};
    present = get_cells(addr);
    ln = line(addr);
    k = ln.pulses;

    // R2: cells pulsed again without a read between
    if ((get_pulsed(addr) & wen) != '0)
      fail($sformatf("second pulse on cells of line %04h without a verify read between (edge %0d)", addr, cycle));
    else
      pass();

    case (ln.state)
      ST_WRITTEN: begin
        encode_line(ln.data, present, sh_ws, sh_wr, coded, enable, eq);
        if (ln.preread != 2'b11)
          fail($sformatf("first pulse of line %04h before both beats were pre-read", addr));
        if (wdata !== coded)
          fail($sformatf("first pulse of line %04h: write data differs from the coded line (WS %0d WR %0d)",
                         addr, sh_ws, sh_wr));
        else
          pass();
        if (wen !== enable)
          fail($sformatf("first pulse of line %04h: enable mask differs from the changed cells (%0d set, %0d expected)",
                         addr, $countones(wen), $countones(enable)));
        else
          pass();
        if (enable == '0)
          fail($sformatf("pulse of line %04h, which needs none", addr));
        set_state(ln, ST_PROG);
        ln.target = coded;
        ln.mask = enable;
        ln.pulses = 0;
        ln.nopulse = 0;
        eq_total += eq;
      end
      ST_PROG: begin
        if (ln.pulse_done)
          fail($sformatf("pulse of line %04h before both verify reads of the last one", addr));
        if (wdata !== ln.target)
          fail($sformatf("pulse %0d of line %04h: write data differs from the target", k + 1, addr));
        else
          pass();
        if (wen !== ln.mask)
          fail($sformatf("pulse %0d of line %04h: enable has %0d cells, failing mask has %0d", k + 1, addr,
                         $countones(wen), $countones(ln.mask)));
        else
          pass();
        if (ln.mask == '0)
          fail($sformatf("pulse of line %04h after it passed", addr));
        if (k >= sh_iter_limit)
          fail($sformatf("pulse %0d of line %04h beyond ITER_LIMIT %0d", k + 1, addr, sh_iter_limit));
      end
      default:
        fail($sformatf("pulse of line %04h with no write in flight (edge %0d)", addr, cycle));
    endcase

    // Amplitudes for iteration k
    if (ln.state == ST_PROG && !region_set.exists(addr >> 6))
      fail($sformatf("bench: region %0d of line %04h used before the bench wrote it", addr >> 6, addr));
    if (ln.state == ST_PROG && region_set.exists(addr >> 6)) begin
      int set_amp;
      int reset_amp;
      set_amp = region_set[addr >> 6] + k * sh_set_step;
      reset_amp = region_reset[addr >> 6] + k * sh_reset_step;
      if (set_amp > sh_set_max)
        set_amp = sh_set_max;
      if (reset_amp > sh_reset_max)
        reset_amp = sh_reset_max;
      if (half_set_amp !== 8'(set_amp) || half_reset_amp !== 8'(reset_amp))
        fail($sformatf("iteration %0d of line %04h: amplitudes %02h/%02h, expected %02h/%02h", k, addr,
                       half_set_amp, half_reset_amp, set_amp, reset_amp));
      else
        pass();
    end

    run_valid[bank] = 1;
    run_left[bank] = pulse_time;
    run_addr[bank] = addr;
    run_wdata[bank] = wdata;
    run_wen[bank] = wen;
    run_replay[bank] = ln.replay;
    run_start[bank] = cycle;
    ln.replay = 0;
    ln.in_pulse = 1;
    ln.pulse_edge = cycle;
    busy[bank] = 1'b1;
    pulse_count++;
    note_event(EV_BEAT1, addr, 1);
  endfunction

  function automatic void complete_pulse(int bank);
    int           addr;
    logic [527:0] value;
    line_info     ln;
    int           count;
    addr = run_addr[bank];
    ln = line(addr);
    value = get_cells(addr);
    count = ln.pulses + 1;
    for (int i = 0; i < 528; i++)
      if (run_wen[bank][i])
        if (ln.state != ST_PROG || pass_threshold(addr, ln.seq, i, ln.pass_iter) <= count)
          value[i] = run_wdata[bank][i];
    cells[addr] = value;
    pulsed_unread[addr] = get_pulsed(addr) | run_wen[bank];
    if (ln.state == ST_PROG) begin
      ln.pulses++;
      ln.pulse_done = 1;
      ln.verified = 2'b00;
    end
    ln.in_pulse = 0;
    run_valid[bank] = 0;
    run_end[bank] = cycle;
    busy[bank] = 1'b0;
    note_event(EV_DONE, addr, 0);
  endfunction

  function automatic bit do_cancel(int bank, bit with_beat1);
    int       read_bank;
    int       read_kind;
    line_info ln;

    // R3 and the cancel path: a miss registered two edges before
    if (!read_at(cycle - 2, read_bank, read_kind) || read_bank != bank)
      fail($sformatf("arr_cancel to bank %0d at edge %0d with no read of that bank registered at edge %0d",
                     bank, cycle, cycle - 2));
    else if (read_kind == RD_HIT)
      fail($sformatf("arr_cancel to bank %0d at edge %0d for a read that hits the line buffer", bank, cycle));
    else
      pass();

    if (with_beat1 && half_bank == bank) begin
      fail($sformatf("arr_cancel to bank %0d together with pulse beat 1", bank));
      return 0;
    end

    if (half_valid && half_bank == bank) begin
      ln = line(line_addr(bank, half_row));
      ln.replay = 1;
      half_valid = 0;
      half_cancel_count++;
      note_event(EV_HALF, line_addr(bank, half_row), 0);
      return 1;
    end else if (run_valid[bank]) begin
      ln = line(run_addr[bank]);
      if (run_replay[bank])
        fail($sformatf("arr_cancel aborts a replayed pulse of line %04h", run_addr[bank]));
      ln.replay = 1;
      ln.in_pulse = 0;
      run_valid[bank] = 0;
      busy[bank] = 1'b0;
      abort_count++;
      note_event(EV_ABORT, run_addr[bank], 0);
    end else if (run_end[bank] >= cycle - 4) begin
      fail($sformatf("arr_cancel to bank %0d at edge %0d after its pulse ended at edge %0d",
                     bank, cycle, run_end[bank]));
    end else begin
      fail($sformatf("arr_cancel to bank %0d at edge %0d with no pulse started or half-sent", bank, cycle));
    end
    return 0;
  endfunction

  function automatic void array_step();
    bit [15:0] busy_seen;
    bit        command;
    bit        beat1_of_half;
    bit        half_gone;
    int        bank;
    int        row;

    busy_seen = busy;
    half_gone = 0;

    if (rst_n !== 1'b1) begin
      if (armed && (arr_cmd_valid !== 1'b0 || arr_cancel !== 1'b0))
        fail($sformatf("array command or cancel during reset (edge %0d)", cycle));
      armed = 1;
      half_valid = 0;
    end else if (armed) begin
      command = (arr_cmd_valid === 1'b1);
      bank = arr_bank;
      row = arr_row;
      beat1_of_half = command && arr_cmd === CMD_PULSE && arr_beat === 1'b1 && half_valid && half_bank == bank &&
                      half_row == row && half_set_amp === arr_set_amp && half_reset_amp === arr_reset_amp;

      if (arr_cancel === 1'b1)
        half_gone = do_cancel(arr_cancel_bank, beat1_of_half);
      else if (arr_cancel !== 1'b0)
        fail("arr_cancel unknown");

      // Beat 0 must be followed by its beat 1
      if (half_valid && !beat1_of_half) begin
        fail($sformatf("pulse beat pair split: beat 0 to bank %0d row %03h at edge %0d has no beat 1",
                       half_bank, half_row, half_edge));
        half_valid = 0;
      end

      if (command) begin
        if (arr_cmd !== CMD_READ && arr_cmd !== CMD_PULSE)
          fail($sformatf("array command code %b at edge %0d", arr_cmd, cycle));
        else if (busy_seen[bank])
          fail($sformatf("%s to busy bank %0d at edge %0d", arr_cmd === CMD_READ ? "read" : "pulse", bank, cycle));
        else if (half_gone && half_bank == bank)
          fail($sformatf("command to bank %0d at the edge of its cancel", bank));
        else if (arr_cmd === CMD_READ)
          do_read(bank, row, arr_beat);
        else if (arr_beat === 1'b0) begin
          half_valid = 1;
          half_bank = bank;
          half_row = row;
          half_wdata = arr_wdata;
          half_wen = arr_wen;
          half_set_amp = arr_set_amp;
          half_reset_amp = arr_reset_amp;
          half_edge = cycle;
          note_event(EV_BEAT0, line_addr(bank, row), 0);
        end else if (beat1_of_half) begin
          half_valid = 0;
          start_pulse(bank);
        end else
          fail($sformatf("lone pulse beat 1 to bank %0d row %03h at edge %0d", bank, row, cycle));
      end
    end

    // Pulse timers
    for (int b = 0; b < 16; b++) begin
      if (run_valid[b] && run_start[b] < cycle) begin
        run_left[b]--;
        if (run_left[b] == 0)
          complete_pulse(b);
      end
    end

    // Outputs sampled at the next edge
    if (return_edge.size() != 0 && return_edge[0] <= cycle + 1) begin
      arr_rvalid <= 1'b1;
      arr_rdata <= return_data[0];
      return_edge.pop_front();
      return_data.pop_front();
      if (return_preread.pop_front())
        buffer_events++;
    end else begin
      arr_rvalid <= 1'b0;
      arr_rdata <= idle_unknown ? 'x : filler();
    end
    arr_bank_busy <= busy;
  endfunction

  always @(posedge clk)
    array_step();

endmodule

`endif
