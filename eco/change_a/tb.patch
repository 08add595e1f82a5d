Testbench for Change A of the respin

The encoder reference of the bench keeps the present flip bit of an
equal-cost word, and the run +test=equal_cost writes lines of the reference
model's Change A word vectors and checks the pulse beats, the stored flip
bits, the read-back and EQCOUNT.

The test can also follow a base test in one run (+test=registers
+then=equal_cost). It then starts from both resets and a fresh array, with
the clocks in the phase of the run start and the random stream reseeded, so
that it repeats a run of the test alone. Change B's part of the bench runs
the +then= test through the dispatch. Without it, the run control runs
equal_cost after the base test and fails any other +then= test.

--- a/tb/wve_tb.sv
+++ b/tb/wve_tb.sv
@@ -2346,10 +2346,35 @@
         watchdog_limit = 20000;
         test_fourstate();
       end
+      "equal_cost": begin
+        watchdog_limit = 40000;
+        start_after_base();
+        test_equal_cost();
+      end
       default:
         fail($sformatf("unknown test %s", test));
     endcase
+
+    // Change B's part of the bench runs a +then= test through the dispatch above. Without it, Change A's test
+    // runs here and any other fails.
+    begin : then_part
+      string name;
+      if ($value$plusargs("then=%s", name) && name != test) begin
+        test = name;
+        if (name == "equal_cost") begin
+          watchdog_limit = 40000;
+          start_after_base();
+          test_equal_cost();
+        end else
+          fail($sformatf("unknown test %s", name));
+      end
+    end
     finish_run();
   end
 
+  // --------------------------------------------------------------------------------------------------------------
+  // Equal cost: reference encoder words under Change A, the stored flip bits and EQCOUNT
+
+`include "wve_tb_equal_cost.sv"
+
 endmodule
--- /dev/null
+++ b/tb/wve_tb_equal_cost.sv
@@ -0,0 +1,330 @@
+// Equal-cost encoder runs
+
+  localparam int    VECTOR_SLOTS = 512;
+  localparam string VECTOR_FILE = "tests/cases/vectors_encoder_change_a.hex";
+
+  logic [175:0] encoder_vectors [VECTOR_SLOTS];
+
+  // Expected first pulse of each line
+  logic [527:0] first_coded [int];
+  logic [527:0] first_enable [int];
+  bit   [1:0]   first_seen [int];
+  int           first_beats;
+
+  initial
+    $display("bench: Change A rule in force, an equal-cost word keeps its flip bit");
+
+  function automatic string word_difference(int beat, logic [263:0] seen, logic [263:0] wanted);
+    for (int k = 0; k < 8; k++)
+      if (seen[33*k +: 33] !== wanted[33*k +: 33])
+        return $sformatf("word %0d is %09h, expected %09h", 8 * beat + k, seen[33*k +: 33], wanted[33*k +: 33]);
+    return "no word differs";
+  endfunction
+
+  function automatic void check_first_beat(int addr, int beat);
+    bit [1:0]     seen;
+    logic [263:0] coded;
+    logic [263:0] enable;
+    if (!first_coded.exists(addr))
+      return;
+    seen = first_seen[addr];
+    if (seen[beat])
+      return;
+    seen[beat] = 1'b1;
+    first_seen[addr] = seen;
+    first_beats++;
+    coded = first_coded[addr][264*beat +: 264];
+    enable = first_enable[addr][264*beat +: 264];
+    check(arr_wdata === coded, $sformatf("equal cost: line %04h pulse beat %0d arr_wdata, %s", addr, beat,
+                                         word_difference(beat, arr_wdata, coded)));
+    check(arr_wen === enable, $sformatf("equal cost: line %04h pulse beat %0d arr_wen, %s", addr, beat,
+                                        word_difference(beat, arr_wen, enable)));
+  endfunction
+
+  // Compare pulse beats at the array
+  always @(posedge clk)
+    if (rst_n === 1'b1 && arr_cmd_valid === 1'b1 && arr_cmd === 2'b10)
+      check_first_beat(line_addr(arr_bank, arr_row), arr_beat);
+
+  // Load the reference word vectors
+  function automatic int load_vectors();
+    int count;
+    for (int i = 0; i < VECTOR_SLOTS; i++)
+      encoder_vectors[i] = '1;
+    $readmemh(VECTOR_FILE, encoder_vectors);
+    count = 0;
+    while (count < VECTOR_SLOTS && encoder_vectors[count] !== '1)
+      count++;
+    return count;
+  endfunction
+
+  // Queue a line under test
+  task automatic equal_cost_line(input int addr, input logic [511:0] data, input logic [527:0] coded,
+                                 input logic [527:0] enable);
+    first_coded[addr] = coded;
+    first_enable[addr] = enable;
+    first_seen[addr] = 2'b00;
+    bridge.push_write(addr, data, 0, 1, 0);
+  endtask
+
+  // Check the counter, pulses and stored cells
+  task automatic equal_cost_settle(input int addrs [$], input int eq_words, input string what);
+    logic [31:0] count;
+    wait_idle(6000, what);
+    reg_read(REG_EQCOUNT, count);
+    check(count === eq_words, $sformatf("%s: EQCOUNT reads %0d, %0d equal-cost words written", what, count,
+                                        eq_words));
+    check(eq_total == eq_words, $sformatf("%s: bench counted %0d equal-cost words at the first pulses, %0d written",
+                                          what, eq_total, eq_words));
+    foreach (addrs[i]) begin
+      int addr;
+      addr = addrs[i];
+      if (first_enable[addr] == '0)
+        check(first_seen[addr] == 2'b00, $sformatf("%s: line %04h needs no pulse and got one", what, addr));
+      else
+        check(first_seen[addr] == 2'b11, $sformatf("%s: both pulse beats of line %04h seen", what, addr));
+      check(get_cells(addr) === first_coded[addr],
+            $sformatf("%s: line %04h stored as coded, flip bits %04h, expected %04h", what, addr,
+                      flip_bits(get_cells(addr)), flip_bits(first_coded[addr])));
+      bridge.push_read(addr, 0);
+    end
+  endtask
+
+  function automatic logic [15:0] flip_bits(logic [527:0] cells_line);
+    logic [15:0] flips;
+    for (int w = 0; w < 16; w++)
+      flips[w] = cells_line[33*w + 32];
+    return flips;
+  endfunction
+
+  // Find equal-cost data for a stored word
+  function automatic logic [31:0] equal_cost_data(logic [32:0] stored, int ws, int wr);
+    logic [31:0] n;
+    logic [31:0] o;
+    int          z;
+    int          a;
+    int          b;
+    int          cost0;
+    int          cost1;
+    o = stored[31:0];
+    z = $countones(~o);
+    for (int t = 0; t < 4000; t++) begin
+      n = rand32();
+      a = $countones(~o & n);
+      b = $countones(o & ~n);
+      cost0 = ws * a + wr * b + (stored[32] ? wr : 0);
+      cost1 = ws * (z - a) + wr * ((32 - z) - b) + (stored[32] ? 0 : ws);
+      if (cost0 == cost1)
+        return n;
+    end
+    return rand32();
+  endfunction
+
+  task automatic test_equal_cost();
+    int           count;
+    int           keys [$];
+    int           members [$];
+    int           addrs [$];
+    int           rewritten [$];
+    int           next_line;
+    int           eq_words;
+    int           kinds [4];
+    int           weights [3][2];
+    logic [175:0] v;
+    logic [527:0] old_cells;
+    logic [511:0] data;
+    logic [527:0] coded;
+    logic [527:0] enable;
+    logic [527:0] own_coded;
+    logic [527:0] own_enable;
+    int           own_eq;
+    string        what;
+
+    init_regions(0, 16);
+    array.record = 0;
+    first_beats = 0;
+    count = load_vectors();
+    $display("equal cost: %0d word vectors from %s", count, VECTOR_FILE);
+    check(count >= 64, $sformatf("equal cost: %0d vectors read from %s", count, VECTOR_FILE));
+
+    // List the weight settings
+    for (int i = 0; i < count; i++) begin
+      int key;
+      bit known;
+      key = 16 * encoder_vectors[i][107:104] + encoder_vectors[i][103:100];
+      known = 0;
+      foreach (keys[k])
+        if (keys[k] == key)
+          known = 1;
+      if (!known)
+        keys.push_back(key);
+    end
+
+    // Write reference words, one weight setting at a time
+    next_line = 0;
+    kinds = '{0, 0, 0, 0};
+    foreach (keys[k]) begin
+      int ws;
+      int wr;
+      ws = keys[k] / 16;
+      wr = keys[k] % 16;
+      what = $sformatf("equal cost WS %0d WR %0d", ws, wr);
+      members.delete();
+      for (int i = 0; i < count; i++)
+        if (16 * encoder_vectors[i][107:104] + encoder_vectors[i][103:100] == keys[k])
+          members.push_back(i);
+      reg_write(REG_WEIGHTS, {20'd0, 4'(wr), 4'd0, 4'(ws)});
+      reg_write(REG_EQCOUNT, 32'h0);
+      addrs.delete();
+      eq_words = 0;
+      for (int l = 0; l < (members.size() + 15) / 16; l++) begin
+        int addr;
+        addr = line_addr(next_line % 16, 2 + next_line / 16);
+        next_line++;
+        for (int w = 0; w < 16; w++) begin
+          v = encoder_vectors[members[(16 * l + w) % members.size()]];
+          data[32*w +: 32] = v[175:144];
+          old_cells[33*w +: 33] = {v[108], v[143:112]};
+          coded[33*w +: 33] = {v[96], v[95:64]};
+          enable[33*w +: 33] = v[60:28];
+          eq_words += v[24];
+          if (v[24])
+            kinds[v[108]]++;
+          else
+            kinds[2 + v[25]]++;
+        end
+
+        // Check the bench's encoder
+        encode_line(data, old_cells, ws, wr, own_coded, own_enable, own_eq);
+        check(own_coded === coded && own_enable === enable,
+              $sformatf("%s: the bench's encoder differs from the reference vectors (flip bits %04h, expected %04h)",
+                        what, flip_bits(own_coded), flip_bits(coded)));
+        cells[addr] = old_cells;
+        pulsed_unread.delete(addr);
+        equal_cost_line(addr, data, coded, enable);
+        addrs.push_back(addr);
+      end
+      equal_cost_settle(addrs, eq_words, what);
+      rewritten = {rewritten, addrs};
+    end
+    $display("equal cost: %0d lines, %0d equal-cost words with flip 0, %0d with flip 1, %0d kept uninverted, %0d inverted",
+             next_line, kinds[0], kinds[1], kinds[2], kinds[3]);
+    check(kinds[0] > 0 && kinds[1] > 0 && kinds[2] > 0 && kinds[3] > 0,
+          "equal cost: equal-cost words with each old flip bit and unequal words of each outcome written");
+
+    // Rewrite lines over the engine's own coded cells
+    weights = '{'{2, 3}, '{0, 0}, '{1, 2}};
+    foreach (weights[s]) begin
+      what = $sformatf("equal cost over stored lines, WS %0d WR %0d", weights[s][0], weights[s][1]);
+      reg_write(REG_WEIGHTS, {20'd0, 4'(weights[s][1]), 4'd0, 4'(weights[s][0])});
+      reg_write(REG_EQCOUNT, 32'h0);
+      addrs.delete();
+      eq_words = 0;
+      for (int l = 0; l < 16; l++) begin
+        int addr;
+        addr = rewritten[(16 * s + l) % rewritten.size()];
+        old_cells = get_cells(addr);
+        for (int w = 0; w < 16; w++)
+          data[32*w +: 32] = (w % 2 == 0) ? equal_cost_data(old_cells[33*w +: 33], weights[s][0], weights[s][1])
+                                          : rand32();
+        encode_line(data, old_cells, weights[s][0], weights[s][1], coded, enable, own_eq);
+        eq_words += own_eq;
+        equal_cost_line(addr, data, coded, enable);
+        addrs.push_back(addr);
+      end
+      equal_cost_settle(addrs, eq_words, what);
+    end
+
+    $display("equal cost: %0d pulse beats compared with the expected coded beats", first_beats);
+    reg_write(REG_WEIGHTS, 32'h0000_0302);
+    final_checks("equal cost");
+  endtask
+
+  // --------------------------------------------------------------------------------------------------------------
+  // A respin test after a base test in the same run
+
+  // Both changes' benches carry this task, so that either one applies alone, and the guard keeps one copy
+`ifndef WVE_TB_AFTER_BASE
+`define WVE_TB_AFTER_BASE
+
+  // Start the test that +then= names as a run of its own would start: from both resets and a fresh array, with the
+  // bench's settings at their defaults and the random stream drawn again from the seed. A test run first returns
+  // at once.
+  task automatic start_after_base();
+    string       first;
+    logic [31:0] value;
+    longint      budget;
+    real         clk_rise;
+    real         period;
+    real         offset;
+    real         drift;
+    int          waited;
+    if (!$value$plusargs("test=%s", first))
+      first = "workload";
+    if (first == test)
+      return;
+    budget = watchdog_limit;
+    watchdog_limit = cycle + budget;
+    $display("bench: test %s done (%0d passed, %0d failed so far), test %s follows", first, passed, failed, test);
+
+    // Check that the base test ran with NO_LATE_CANCEL clear
+    reg_read(REG_CTRL, value);
+    check(value[3] === 1'b0, $sformatf("%s: CTRL reads %08h at its end, NO_LATE_CANCEL clear", first, value));
+
+    // Wait for an hclk rise that lies a whole number of clk periods after the one at which the run start applied
+    // its resets (the fourth), so that the two clocks' edges interleave as in a run of the test alone. The clk
+    // period is measured, since the simulator rounds its half period to the time precision.
+    @(posedge clk);
+    clk_rise = $realtime;
+    @(posedge clk);
+    period = $realtime - clk_rise;
+    waited = 0;
+    do begin
+      @(posedge hclk);
+      waited++;
+      offset = $realtime - (1.0 + hclk_phase + 3.5 * HCLK_PERIOD);
+      drift = offset - period * $rtoi(offset / period + 0.5);
+    end while ((drift > 0.0005 || drift < -0.0005) && waited < 2000);
+    if (waited == 2000)
+      $display("note: no hclk rise found in step with clk, so %s sees other clock crossings than alone", test);
+
+    // Apply both resets as the run start does
+    #(3.0);
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    core_reset();
+    fork
+      begin
+        #(core_reset_min() + 0.3 * clk_period);
+        rst_n = 1'b1;
+      end
+      begin
+        #(80.0 + 1.0);
+        hresetn = 1'b1;
+      end
+    join
+    wait_hcycles(3);
+    wait_cycles(2);
+
+    // Restore the settings that base tests change
+    bridge.idle_random = 1;
+    array.record = 0;
+    array.clear_events();
+    read_wait_max = 0;
+
+    // Start the array and the line records afresh. A test that met the base test's data in its lines would
+    // write lines that need no pulse, and pass levels follow each line's write count.
+    cells.delete();
+    pulsed_unread.delete();
+    lines.delete();
+
+    // Reseed, skipping the number that the run start takes for the hclk phase
+    seed_rng(seed);
+    void'(rand32());
+
+    // Shift the watchdog limit by the whole clk periods from the run start's resets to these
+    watchdog_limit = budget + $rtoi(offset / period + 0.5);
+    $display("bench: test %s starts at edge %0d, %0d hclk periods after the hand-over", test, cycle, waited);
+  endtask
+
+`endif
--- a/tb/wve_tb_pkg.sv
+++ b/tb/wve_tb_pkg.sv
@@ -137,7 +137,7 @@
       z = $countones(~o);
       cost0 = ws * a + wr * b + (fo ? wr : 0);
       cost1 = ws * (z - a) + wr * ((32 - z) - b) + (fo ? 0 : ws);
-      f = (cost1 < cost0);
+      f = (cost1 == cost0) ? fo : (cost1 < cost0);
       if (cost1 == cost0)
         eq_words++;
       c = f ? ~n : n;
