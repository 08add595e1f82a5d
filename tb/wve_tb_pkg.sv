// Write-verify engine testbench package

`ifndef WVE_TB_PKG_SV
`define WVE_TB_PKG_SV

`timescale 1ns/1ps

package wve_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_LOOP         = 12'h004;
  localparam logic [11:0] REG_WEIGHTS      = 12'h008;
  localparam logic [11:0] REG_AMP_STEP     = 12'h00C;
  localparam logic [11:0] REG_AMP_MAX      = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_EQCOUNT      = 12'h018;
  localparam logic [11:0] REG_LOG_STATE    = 12'h01C;
  localparam logic [11:0] REG_LOG_POP      = 12'h020;
  localparam logic [11:0] REG_LINES        = 12'h024;
  localparam logic [11:0] REG_REGION_INDEX = 12'h028;
  localparam logic [11:0] REG_REGION_DATA  = 12'h02C;
  localparam logic [11:0] REG_LOG_WINDOW   = 12'h400;

  // Line states as seen at the ports
  localparam int ST_IDLE    = 0;
  localparam int ST_WRITTEN = 1;
  localparam int ST_PROG    = 2;
  localparam int ST_UNKNOWN = 3;

  // Read classes at registration
  localparam int RD_MISS   = 0;
  localparam int RD_HIT    = 1;
  localparam int RD_UNSURE = 2;

  // Cycles after a release during which a read of the line may still hit
  localparam int RELEASE_WINDOW = 16;

  // Cycles after acceptance by which a line that needs no pulse is released
  localparam int NOPULSE_WINDOW = 300;

  // Never-passing lines use this pass iteration
  localparam int PASS_NEVER = 99;

  // Run-wide state
  longint      cycle;
  int unsigned passed;
  int unsigned failed;
  bit          verbose;

  // Result counting
  function automatic void pass();
    passed++;
  endfunction

  bit          finished;

  function automatic void fail(string message);
    if (finished)
      return;
    failed++;
    if (failed <= 60)
      $display("[%0t] FAIL %s", $time, message);
    else if (failed == 61)
      $display("[%0t] FAIL (further failures are counted, not shown)", $time);
  endfunction

  function automatic void check(bit ok, string message);
    if (ok)
      pass();
    else
      fail(message);
  endfunction

  // Pseudo-random numbers, identical in every simulator
  int unsigned rng_state = 32'h2545_f491;

  function automatic void seed_rng(int unsigned seed);
    rng_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (rng_state == 0)
      rng_state = 32'h2545_f491;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [511:0] rand_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = rand32();
    return line;
  endfunction

  function automatic int unsigned mix(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int line_addr(int bank, int row);
    return ((row & 12'hfff) << 4) | (bank & 4'hf);
  endfunction

  // Encoder reference, one whole line
  function automatic void encode_line(input logic [511:0] new_data, input logic [527:0] old_cells,
                                      input int ws, input int wr,
                                      output logic [527:0] coded, output logic [527:0] enable,
                                      output int eq_words);
    eq_words = 0;
    for (int w = 0; w < 16; w++) begin
      logic [31:0] n;
      logic [31:0] o;
      logic        fo;
      logic        f;
      logic [31:0] c;
      int          a;
      int          b;
      int          z;
      int          cost0;
      int          cost1;
      n = new_data[32*w +: 32];
      o = old_cells[33*w +: 32];
      fo = old_cells[33*w + 32];
      a = $countones(~o & n);
      b = $countones(o & ~n);
      z = $countones(~o);
      cost0 = ws * a + wr * b + (fo ? wr : 0);
      cost1 = ws * (z - a) + wr * ((32 - z) - b) + (fo ? 0 : ws);
      f = (cost1 < cost0);
      if (cost1 == cost0)
        eq_words++;
      c = f ? ~n : n;
      coded[33*w +: 33] = {f, c};
      enable[33*w +: 33] = {f ^ fo, c ^ o};
    end
  endfunction

  function automatic logic [511:0] decode_line(logic [527:0] cells);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = cells[33*w + 32] ? ~cells[33*w +: 32] : cells[33*w +: 32];
    return data;
  endfunction

  // Array contents
  logic [527:0] cells [int];
  logic [527:0] pulsed_unread [int];

  function automatic logic [527:0] initial_cells(int addr);
    logic [527:0] value;
    int unsigned  h;
    for (int w = 0; w < 16; w++) begin
      h = mix(addr * 16 + w + 32'h5a5a_0000);
      value[33*w +: 32] = h;
      h = mix(h);
      value[33*w + 32] = h[7];
    end
    return value;
  endfunction

  function automatic logic [527:0] get_cells(int addr);
    if (cells.exists(addr))
      return cells[addr];
    return initial_cells(addr);
  endfunction

  function automatic logic [527:0] get_pulsed(int addr);
    if (pulsed_unread.exists(addr))
      return pulsed_unread[addr];
    return '0;
  endfunction

  // Line bookkeeping
  class line_info;
    int           state;
    bit           has_data;
    logic [511:0] data;
    bit           exhausted;
    longint       release_edge;
    longint       accept_edge;
    int           pass_iter;
    int           pulses;
    int           seq;
    logic [527:0] target;
    logic [527:0] mask;
    bit [1:0]     verified;
    bit [1:0]     preread;
    bit           pulse_done;
    bit           in_pulse;
    bit           replay;
    longint       pulse_edge;
    bit           nopulse;
    int           nopulse_eq;
    bit           fresh;
    longint       history_edge [$];
    logic [511:0] history_data [$];
    function new();
      state = ST_IDLE;
      release_edge = -1000000;
      pass_iter = 1;
    endfunction
  endclass

  line_info lines [int];

  // Which write a wrong response matches, for the report
  function automatic string explain_response(int addr, logic [511:0] seen);
    line_info ln;
    ln = find_line(addr);
    if (seen === decode_line(get_cells(addr)))
      return "it matches the array contents";
    if (ln != null)
      foreach (ln.history_edge[i])
        if (seen === ln.history_data[i])
          return $sformatf("it is the write accepted at edge %0d", ln.history_edge[i]);
    return "it matches no write of the line";
  endfunction

  // Simulators may evaluate both sides of a logical operator, so look lines up in one place
  function automatic line_info find_line(int addr);
    if (lines.exists(addr))
      return lines[addr];
    return null;
  endfunction

  function automatic line_info line(int addr);
    if (!lines.exists(addr))
      lines[addr] = new();
    return lines[addr];
  endfunction

  // Lines written or programming
  int       in_flight;
  int       programming;
  int       programming_max;
  int       nopulse_addr [$];

  function automatic void count_in_flight(bit was, bit now);
    if (was && !now)
      in_flight--;
    if (!was && now)
      in_flight++;
  endfunction

  function automatic void set_state(line_info ln, int state);
    count_in_flight(ln.state == ST_WRITTEN || ln.state == ST_PROG, state == ST_WRITTEN || state == ST_PROG);
    if (ln.state == ST_PROG)
      programming--;
    if (state == ST_PROG) begin
      programming++;
      if (programming > programming_max)
        programming_max = programming;
    end
    ln.state = state;
  endfunction

  // Register shadow
  int sh_enable;
  int sh_irq_en_log;
  int sh_irq_en_ovf;
  int sh_iter_period;
  int sh_verify_wait;
  int sh_iter_limit;
  int sh_ws;
  int sh_wr;
  int sh_set_step;
  int sh_reset_step;
  int sh_set_max;
  int sh_reset_max;
  int sh_region_index;
  int region_set [int];
  int region_reset [int];

  function automatic void shadow_reset();
    sh_enable = 1;
    sh_irq_en_log = 0;
    sh_irq_en_ovf = 0;
    sh_iter_period = 46;
    sh_verify_wait = 32;
    sh_iter_limit = 8;
    sh_ws = 2;
    sh_wr = 3;
    sh_set_step = 8;
    sh_reset_step = 8;
    sh_set_max = 255;
    sh_reset_max = 255;
    sh_region_index = 0;
  endfunction

  function automatic int iter_limit_of(int field);
    return (field == 0) ? 1 : field;
  endfunction

  // Expected counters and fail log
  int          releases;
  int          eq_total;
  bit          count_uncertain;
  bit          eq_uncertain;
  longint      release_edges [$];
  logic [31:0] log_mem [256];
  bit          log_known [256];
  int          log_unread;
  int          log_read_index;
  int          log_write_index;
  bit          exp_logged;
  bit          exp_overflow;
  int          logged_total;
  int          overflowed_total;

  function automatic void counters_reset();
    releases = 0;
    eq_total = 0;
    count_uncertain = 0;
    eq_uncertain = 0;
    log_unread = 0;
    log_read_index = 0;
    log_write_index = 0;
    exp_logged = 0;
    exp_overflow = 0;
    for (int i = 0; i < 256; i++)
      log_known[i] = 0;
  endfunction

  function automatic void log_line(int addr, int iterations, int failing);
    logic [31:0] entry;
    entry = {12'(failing > 4095 ? 4095 : failing), 4'(iterations), 16'(addr)};
    if (log_unread < 256) begin
      log_mem[log_write_index] = entry;
      log_known[log_write_index] = 1;
      log_write_index = (log_write_index + 1) % 256;
      log_unread++;
      exp_logged = 1;
      logged_total++;
    end else begin
      exp_overflow = 1;
      overflowed_total++;
    end
  endfunction

  function automatic void log_pop(int count);
    int n;
    n = (count > log_unread) ? log_unread : count;
    log_unread -= n;
    log_read_index = (log_read_index + n) % 256;
  endfunction

  function automatic bit irq_expected();
    return (exp_logged && sh_irq_en_log != 0) || (exp_overflow && sh_irq_en_ovf != 0);
  endfunction

  // Release of a line seen at the ports
  function automatic void release_line(int addr, line_info ln, longint at_edge, bit exhausted);
    set_state(ln, ST_IDLE);
    ln.exhausted = exhausted;
    ln.release_edge = at_edge;
    ln.pulse_done = 0;
    releases++;
    release_edges.push_back(at_edge);
    if (exhausted)
      log_line(addr, ln.pulses, $countones(ln.mask));
  endfunction

  // Write accepted at the bridge (beat 0 transferred)
  function automatic void accept_write(int addr, logic [511:0] data, int pass_iter, longint order_edge);
    line_info     ln;
    logic [527:0] coded;
    logic [527:0] enable;
    int           eq;
    ln = line(addr);
    if (ln.state == ST_PROG)
      fail($sformatf("write to line %04h accepted while its lane is still programming it", addr));
    if (ln.state == ST_WRITTEN && ln.nopulse) begin
      count_uncertain = 1;
      eq_uncertain = 1;
    end
    if (ln.state != ST_WRITTEN)
      ln.preread = 0;
    ln.fresh = (ln.state != ST_WRITTEN);
    set_state(ln, ST_WRITTEN);
    ln.has_data = 1;
    ln.data = data;
    ln.history_edge.push_back(order_edge);
    ln.history_data.push_back(data);
    if (ln.history_edge.size() > 4) begin
      void'(ln.history_edge.pop_front());
      void'(ln.history_data.pop_front());
    end
    ln.exhausted = 0;
    ln.pass_iter = pass_iter;
    ln.pulses = 0;
    ln.seq++;
    ln.accept_edge = order_edge;
    ln.replay = 0;
    ln.pulse_done = 0;
    ln.verified = 0;
    encode_line(data, get_cells(addr), sh_ws, sh_wr, coded, enable, eq);
    ln.nopulse = (enable == '0);
    ln.nopulse_eq = eq;
    if (ln.nopulse)
      nopulse_addr.push_back(addr);
  endfunction

  // Release lines that need no pulse once their window has passed
  function automatic void settle_nopulse();
    int keep [$];
    foreach (nopulse_addr[i]) begin
      line_info ln;
      ln = line(nopulse_addr[i]);
      if (ln.state == ST_WRITTEN && ln.nopulse) begin
        if (cycle >= ln.accept_edge + NOPULSE_WINDOW) begin
          eq_total += ln.nopulse_eq;
          release_line(nopulse_addr[i], ln, ln.accept_edge + NOPULSE_WINDOW, 0);
        end else
          keep.push_back(nopulse_addr[i]);
      end
    end
    nopulse_addr = keep;
  endfunction

  // Expected response of a read registered now
  function automatic void expect_read(input int addr, output logic [511:0] first, output logic [511:0] second,
                                      output bit checked, output int kind);
    line_info ln;
    checked = 1;
    ln = find_line(addr);
    if (ln == null) begin
      first = decode_line(get_cells(addr));
      second = first;
      kind = RD_MISS;
      return;
    end
    if (!ln.has_data) begin
      first = decode_line(get_cells(addr));
      second = first;
      kind = (ln.state == ST_UNKNOWN) ? RD_UNSURE : RD_MISS;
      checked = (ln.state != ST_UNKNOWN);
      return;
    end
    case (ln.state)
      ST_UNKNOWN: begin
        checked = 0;
        kind = RD_UNSURE;
        first = '0;
        second = '0;
      end
      ST_WRITTEN, ST_PROG: begin
        first = ln.data;
        second = ln.data;
        kind = ln.nopulse ? RD_UNSURE : RD_HIT;
      end
      default: begin
        kind = (cycle < ln.release_edge + RELEASE_WINDOW) ? RD_UNSURE : RD_MISS;
        if (ln.exhausted) begin
          first = decode_line(get_cells(addr));
          second = (kind == RD_UNSURE) ? ln.data : first;
        end else begin
          first = ln.data;
          second = ln.data;
        end
      end
    endcase
  endfunction

  // Reads registered per edge, for the cancel link
  longint read_edge [8];
  int     read_bank [8];
  int     read_kind [8];

  function automatic void note_read_kind(longint at_edge, int kind);
    if (at_edge >= 0 && read_edge[at_edge % 8] == at_edge)
      read_kind[at_edge % 8] = kind;
  endfunction

  function automatic void note_read(int addr, int kind);
    read_edge[cycle % 8] = cycle;
    read_bank[cycle % 8] = addr & 15;
    read_kind[cycle % 8] = kind;
  endfunction

  function automatic bit read_at(longint at_edge, output int bank, output int kind);
    if (at_edge < 0 || read_edge[at_edge % 8] != at_edge)
      return 0;
    bank = read_bank[at_edge % 8];
    kind = read_kind[at_edge % 8];
    return 1;
  endfunction

  // Line that takes a new entry and has sent beat 0 but not beat 1, and reads of each line not yet answered
  int     fill_fresh_addr = -1;
  int     reads_outstanding [int];

  // Certain misses waiting for their array read
  int     miss_addr [$];
  longint miss_edge [$];
  int     miss_buffer_events [$];
  int     buffer_events;
  int     read_wait_max;
  longint filling_hit_edge = -1;
  int     reads_exempt;

  // Core reset: clk-domain state returns to its reset values
  function automatic void core_reset();
    shadow_reset();
    counters_reset();
    foreach (lines[a]) begin
      if (lines[a].state == ST_WRITTEN || lines[a].state == ST_PROG) begin
        set_state(lines[a], ST_UNKNOWN);
        lines[a].in_pulse = 0;
      end
    end
    nopulse_addr.delete();
    miss_addr.delete();
    miss_edge.delete();
    miss_buffer_events.delete();
    for (int i = 0; i < 8; i++)
      read_edge[i] = -1;
  endfunction

  // Run start
  function automatic void init_state();
    shadow_reset();
    counters_reset();
    for (int i = 0; i < 8; i++)
      read_edge[i] = -1;
  endfunction

endpackage

`endif
