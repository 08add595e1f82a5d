Testbench for Change B of the respin

The register model of the bench holds CTRL.NO_LATE_CANCEL, a monitor keeps
cancels off late pulses while the bit is known to be set, and two runs are
added: +test=late_cancel (read-back, each iteration against the reference
model's cancel vectors, the bit written among reads that would cancel, and
traffic with the bit written in mid-stream) and +test=late_storm (a read
storm with the bit set and the lane waits held to their bounds).

A run can hold a base test and then a respin test (+test=cancel
+then=late_cancel). The dispatch runs in a loop over the two, and the
respin test starts from both resets and a fresh array, with the clocks in
the phase of the run start and the random stream reseeded, so that it
repeats a run of the test alone. An unknown +then= test fails as an unknown
test.

--- a/tb/wve_tb.sv
+++ b/tb/wve_tb.sv
@@ -32,6 +32,7 @@
   real    clk_period;
   real    hclk_phase;
   string  test;
+  string  then_test;
   int     seed;
   longint watchdog_limit;
 
@@ -408,6 +409,7 @@
         sh_enable = data[0];
         sh_irq_en_log = data[1];
         sh_irq_en_ovf = data[2];
+        sh_no_late_cancel = data[3];
       end
       REG_LOOP: begin
         sh_iter_period = data[7:0];
@@ -454,7 +456,7 @@
     value = '0;
     case (addr)
       REG_CTRL:
-        value = {29'd0, 1'(sh_irq_en_ovf), 1'(sh_irq_en_log), 1'(sh_enable)};
+        value = {28'd0, 1'(sh_no_late_cancel), 1'(sh_irq_en_ovf), 1'(sh_irq_en_log), 1'(sh_enable)};
       REG_LOOP:
         value = {12'd0, 4'(sh_iter_limit), 8'(sh_verify_wait), 8'(sh_iter_period)};
       REG_WEIGHTS:
@@ -2247,6 +2249,11 @@
   endtask
 
   // --------------------------------------------------------------------------------------------------------------
+  // Late cancels: CTRL.NO_LATE_CANCEL against each iteration, written in mid-traffic, and under a read storm
+
+`include "wve_tb_late_cancel.sv"
+
+  // --------------------------------------------------------------------------------------------------------------
   // Run control
 
   initial begin
@@ -2297,6 +2304,10 @@
     wait_hcycles(3);
     wait_cycles(2);
 
+    // Run the test, then the respin test that +then= names, if any, through the same dispatch. The case below is
+    // the loop's body.
+    void'($value$plusargs("then=%s", then_test));
+    for (int part = 0; part < (then_test == "" ? 1 : 2); part++, test = then_test)
     case (test)
       "workload": begin
         watchdog_limit = 20000;
@@ -2342,6 +2353,16 @@
         watchdog_limit = 60000;
         test_entries();
       end
+      "late_cancel": begin
+        watchdog_limit = 120000;
+        start_after_base();
+        test_late_cancel();
+      end
+      "late_storm": begin
+        watchdog_limit = 60000;
+        start_after_base();
+        test_late_storm();
+      end
       "fourstate": begin
         watchdog_limit = 20000;
         test_fourstate();
--- /dev/null
+++ b/tb/wve_tb_late_cancel.sv
@@ -0,0 +1,1014 @@
+// Late-cancel guard runs
+
+  localparam int    CANCEL_SLOTS = 512;
+  localparam string CANCEL_FILE = "tests/cases/vectors_cancel.hex";
+
+  // Cancel vector outcomes
+  localparam int OUT_PULSE_WAITS = 0;
+  localparam int OUT_READ_WAITS = 1;
+  localparam int OUT_WITHDRAW_BOTH = 2;
+  localparam int OUT_WITHDRAW_CANCEL = 3;
+  localparam int OUT_CANCEL = 4;
+
+  // Lane bounds in slots, one slot a cycle
+  localparam int K_STARVE = 4;
+  localparam int READ_QUEUE = 8;
+  localparam int UNIT_BOUND = 4 * (LANES + 1);
+  localparam int PULSE_BOUND = 2 * K_STARVE + 4 * (READ_QUEUE + 1) + UNIT_BOUND;
+
+  logic [35:0] cancel_vectors [CANCEL_SLOTS];
+  int          cancel_vector_count;
+
+  initial
+    $display("bench: Change B present, CTRL bit 3 is NO_LATE_CANCEL");
+
+  // --------------------------------------------------------------------------------------------------------------
+  // NO_LATE_CANCEL as the reads see it
+
+  // A CTRL write reaches the bit between its start and its completion, so a read registered in that span is
+  // judged with either value and the monitors leave it alone
+  longint guard_from [$];
+  longint guard_until [$];
+  int     guard_after [$];
+
+  always @(negedge rst_n) begin
+    guard_from.delete();
+    guard_until.delete();
+    guard_after.delete();
+  end
+
+  function automatic bit guard_at(longint read_edge, output int value);
+    value = 0;
+    foreach (guard_from[i]) begin
+      if (read_edge < guard_from[i])
+        return 1;
+      if (guard_until[i] < 0 || read_edge <= guard_until[i])
+        return 0;
+      value = guard_after[i];
+    end
+    return 1;
+  endfunction
+
+  task automatic ctrl_write(logic [31:0] value);
+    int index;
+    guard_from.push_back(cycle);
+    guard_until.push_back(-1);
+    guard_after.push_back(value[3]);
+    index = guard_from.size() - 1;
+    reg_write(REG_CTRL, value);
+    if (guard_from.size() > index)
+      guard_until[index] = cycle;
+  endtask
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Pulses per bank before each edge
+
+  int     bank_line [16];
+  int     bank_iteration [16];
+  bit     bank_replay [16];
+  bit     bank_running [16];
+  longint bank_start [16];
+
+  always @(negedge clk) begin
+    line_info ln;
+    for (int b = 0; b < 16; b++) begin
+      bank_line[b] = -1;
+      bank_running[b] = array.run_valid[b];
+      if (array.run_valid[b]) begin
+        bank_line[b] = array.run_addr[b];
+        bank_replay[b] = array.run_replay[b];
+        bank_start[b] = array.run_start[b];
+      end
+    end
+    if (array.half_valid) begin
+      bank_line[array.half_bank] = line_addr(array.half_bank, array.half_row);
+      bank_running[array.half_bank] = 0;
+      ln = find_line(bank_line[array.half_bank]);
+      bank_replay[array.half_bank] = (ln != null) && ln.replay;
+    end
+    for (int b = 0; b < 16; b++) begin
+      ln = (bank_line[b] >= 0) ? find_line(bank_line[b]) : null;
+      bank_iteration[b] = (ln != null) ? ln.pulses : 0;
+    end
+  end
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Cancel rule at the array port
+
+  // With the bit known to be 1, no pulse of iteration 2 or later is cancelled. In strict mode a certain miss
+  // registered while its bank runs a pulse that it may cancel must cancel it, and one that may not must not.
+  bit cancel_rule_strict;
+  int rule_cancels;
+  int rule_withheld;
+  int rule_early;
+
+  // A miss to a bank with no pulse in the array may have withdrawn a pulse granted at its own edge, whose replay
+  // the array then takes as a first try. Such a pulse is only held to the rule that it is not cancelled.
+  bit withdraw_pending [16];
+  bit maybe_replay [16];
+
+  // Drop the notes that a base test before a late test left
+  function automatic void forget_withdrawals();
+    for (int b = 0; b < 16; b++) begin
+      withdraw_pending[b] = 0;
+      maybe_replay[b] = 0;
+    end
+  endfunction
+
+  function automatic bit may_cancel(int iteration, int guard);
+    return !(guard != 0 && iteration >= 2);
+  endfunction
+
+  always @(posedge clk) begin
+    int  guard;
+    int  read_bank;
+    int  read_kind;
+    int  b;
+    bit  cancelled;
+    if (rst_n === 1'b1 && !finished) begin
+
+      // Check cancels of late pulses
+      if (arr_cancel === 1'b1) begin
+        b = arr_cancel_bank;
+        if (bank_line[b] >= 0 && guard_at(cycle - 2, guard) && !may_cancel(bank_iteration[b], guard))
+          fail($sformatf("arr_cancel at edge %0d of iteration %0d of line %04h, with NO_LATE_CANCEL 1 for the read at edge %0d",
+                         cycle, bank_iteration[b], bank_line[b], cycle - 2));
+      end
+
+      // Note possible unseen replays
+      if (read_at(cycle - 1, read_bank, read_kind) && read_kind != RD_HIT && bank_line[read_bank] < 0)
+        withdraw_pending[read_bank] = 1;
+      if (arr_cmd_valid === 1'b1 && arr_cmd === 2'b10 && arr_beat === 1'b1) begin
+        maybe_replay[arr_bank] = withdraw_pending[arr_bank];
+        withdraw_pending[arr_bank] = 0;
+      end
+
+      // Check misses inside a cancel window
+      if (cancel_rule_strict && read_at(cycle - 2, read_bank, read_kind) && read_kind == RD_MISS &&
+          guard_at(cycle - 2, guard) && bank_running[read_bank] && !bank_replay[read_bank] &&
+          bank_start[read_bank] <= cycle - 2 && cycle - 1 <= bank_start[read_bank] + sh_verify_wait - 3) begin
+        cancelled = (arr_cancel === 1'b1 && arr_cancel_bank === 4'(read_bank));
+        if (may_cancel(bank_iteration[read_bank], guard)) begin
+          if (!maybe_replay[read_bank]) begin
+            check(cancelled, $sformatf("miss at edge %0d on bank %0d does not cancel iteration %0d of line %04h (NO_LATE_CANCEL %0d)",
+                                       cycle - 2, read_bank, bank_iteration[read_bank], bank_line[read_bank], guard));
+            if (bank_iteration[read_bank] >= 2)
+              rule_cancels++;
+            else if (guard != 0)
+              rule_early++;
+          end
+        end else begin
+          check(!cancelled, $sformatf("miss at edge %0d on bank %0d cancels iteration %0d of line %04h (NO_LATE_CANCEL 1)",
+                                      cycle - 2, read_bank, bank_iteration[read_bank], bank_line[read_bank]));
+          rule_withheld++;
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Lane waits seen at the array port
+
+  // A verify read is one unit and must be taken within UNIT_BOUND slots of its earliest edge. The next pulse,
+  // or the replay of a cancelled one, is a pulse that a read stream may hold, within PULSE_BOUND. A pulse of
+  // iteration 0 or 1 may also have been granted and withdrawn unseen, so it gets two such waits.
+  bit     lane_watch;
+  longint watch_grant [int];
+  longint watch_beat0 [int];
+  longint watch_verify_min [int];
+  longint watch_pulse_min [int];
+  longint watch_replay_from [int];
+  int     stall_verify_max;
+  int     stall_pulse_max;
+  int     stall_late_max;
+  int     stall_replay_max;
+  int     stall_checks;
+  int     stall_late_checks;
+
+  function automatic longint watched(ref longint edges [int], input int addr);
+    if (edges.exists(addr))
+      return edges[addr];
+    return -1;
+  endfunction
+
+  function automatic void watch_stall(input string what, input int addr, input longint wait_cycles,
+                                      input int bound, inout int maximum);
+    stall_checks++;
+    if (wait_cycles > maximum)
+      maximum = int'(wait_cycles);
+    check(wait_cycles <= bound, $sformatf("%s of line %04h waits %0d cycles at edge %0d, bound %0d", what, addr,
+                                          wait_cycles, cycle, bound));
+  endfunction
+
+  always @(posedge clk) begin
+    int       addr;
+    int       guard;
+    longint   grant;
+    longint   earliest;
+    line_info ln;
+    if (lane_watch && rst_n === 1'b1 && !finished) begin
+      if (arr_cmd_valid === 1'b1) begin
+        addr = line_addr(arr_bank, arr_row);
+        ln = find_line(addr);
+        if (arr_cmd === 2'b10 && arr_beat === 1'b0) begin
+          grant = cycle - 2;
+          if (ln != null && ln.state == ST_PROG) begin
+            if (watched(watch_replay_from, addr) >= 0)
+              watch_stall("replay", addr, grant - watch_replay_from[addr], PULSE_BOUND, stall_replay_max);
+            else if (watched(watch_pulse_min, addr) >= 0) begin
+              if (ln.pulses >= 2 && guard_at(watch_pulse_min[addr], guard) && guard != 0) begin
+                watch_stall($sformatf("pulse %0d", ln.pulses), addr, grant - watch_pulse_min[addr], PULSE_BOUND,
+                            stall_late_max);
+                stall_late_checks++;
+              end else
+                watch_stall($sformatf("pulse %0d", ln.pulses), addr, grant - watch_pulse_min[addr], 2 * PULSE_BOUND,
+                            stall_pulse_max);
+            end
+          end
+          watch_replay_from[addr] = -1;
+          watch_pulse_min[addr] = -1;
+          watch_beat0[addr] = cycle;
+        end else if (arr_cmd === 2'b10 && watched(watch_beat0, addr) == cycle - 1) begin
+          watch_grant[addr] = cycle - 3;
+          earliest = cycle + sh_verify_wait + 2;
+          if (cycle + array.pulse_time + 4 > earliest)
+            earliest = cycle + array.pulse_time + 4;
+          watch_verify_min[addr] = earliest;
+        end else if (arr_cmd === 2'b01 && ln != null && ln.state == ST_PROG) begin
+          if (arr_beat === 1'b0 && watched(watch_verify_min, addr) >= 0) begin
+            watch_stall("verify read", addr, cycle - watch_verify_min[addr], UNIT_BOUND, stall_verify_max);
+            watch_verify_min[addr] = -1;
+          end else if (arr_beat === 1'b1 && watched(watch_grant, addr) >= 0) begin
+            earliest = cycle + array.read_latency + 4;
+            if (watch_grant[addr] + sh_iter_period > earliest)
+              earliest = watch_grant[addr] + sh_iter_period;
+            watch_pulse_min[addr] = earliest;
+          end
+        end
+      end
+
+      // Start the replay wait at E2
+      if (arr_cancel === 1'b1 && bank_line[arr_cancel_bank] >= 0) begin
+        addr = bank_line[arr_cancel_bank];
+        watch_replay_from[addr] = cycle - 1;
+        watch_verify_min[addr] = -1;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Reference outcomes
+
+  function automatic int load_cancel_vectors();
+    int count;
+    for (int i = 0; i < CANCEL_SLOTS; i++)
+      cancel_vectors[i] = '1;
+    $readmemh(CANCEL_FILE, cancel_vectors);
+    count = 0;
+    while (count < CANCEL_SLOTS && cancel_vectors[count] !== '1)
+      count++;
+    return count;
+  endfunction
+
+  function automatic int cancel_outcome(bit replay, int iteration, int guard, int offset, int verify_wait);
+    for (int i = 0; i < cancel_vector_count; i++)
+      if (cancel_vectors[i][32] == replay && cancel_vectors[i][31:28] == iteration && cancel_vectors[i][24] == guard &&
+          int'($signed(cancel_vectors[i][23:16])) == offset && cancel_vectors[i][15:8] == verify_wait)
+        return cancel_vectors[i][2:0];
+    return -1;
+  endfunction
+
+  function automatic string outcome_name(int outcome);
+    case (outcome)
+      OUT_PULSE_WAITS: return "pulse waits";
+      OUT_READ_WAITS: return "read waits";
+      OUT_WITHDRAW_BOTH: return "both beats withdrawn";
+      OUT_WITHDRAW_CANCEL: return "beat 1 withdrawn and cancel";
+      OUT_CANCEL: return "cancel";
+      default: return "no vector";
+    endcase
+  endfunction
+
+  // --------------------------------------------------------------------------------------------------------------
+  // One line in each iteration, one or two misses to its bank
+
+  int           trial_line;
+  logic [511:0] trial_data;
+  logic [527:0] trial_cells;
+  int           read_wait_trials;
+
+  // Run one line to exhaustion
+  task automatic late_trial(input int iteration, input int guard, input int first_read, input longint first_rel,
+                            input int second_read, input longint second_rel, output longint base);
+    longint limit;
+    restart_core(base);
+    wait_hcycles(4);
+    reg_write(REG_LOOP, {12'd0, 4'(iteration + 2), 8'd32, 8'd46});
+    ctrl_write({28'd0, 1'(guard), 3'b001});
+    @(posedge clk);
+    base = cycle;
+    cells[trial_line] = trial_cells;
+    pulsed_unread.delete(trial_line);
+    lines.delete(trial_line);
+    array.clear_events();
+    bridge.read_edges.delete();
+    bridge.push_write(trial_line, trial_data, 0, PASS_NEVER, base + 2);
+    if (first_read >= 0)
+      bridge.push_read(first_read, base + first_rel - 1);
+    if (second_read >= 0)
+      bridge.push_read(second_read, base + second_rel - 1);
+    limit = base + 1500;
+    while (!(line_released(trial_line) && bridge.idle()) && cycle < limit)
+      @(posedge clk);
+    check(cycle < limit, $sformatf("late cancel: line %04h exhausted and reads answered", trial_line));
+    wait_cycles(4);
+  endtask
+
+  function automatic longint nth_event(int kind, int addr, longint after_edge, int n);
+    longint at;
+    at = after_edge;
+    for (int i = 0; i < n; i++)
+      if (!array.find_event(kind, addr, at, at))
+        return -1;
+    return at;
+  endfunction
+
+  // Check one read offset
+  task automatic late_offset(input int iteration, input int guard, input int bank, input int miss,
+                             input longint grant_rel, input int offset);
+    string  name;
+    int     outcome;
+    longint base;
+    longint grant;
+    longint read_edge;
+    longint read_cmd;
+    longint read_last;
+    longint at;
+    longint done_edge;
+    int     cancels;
+    int     beats;
+    name = $sformatf("late cancel k=%0d bit=%0d d=%0d", iteration, guard, offset);
+    outcome = cancel_outcome(0, iteration, guard, offset, 32);
+    if (outcome < 0) begin
+      fail($sformatf("%s: no reference vector", name));
+      return;
+    end
+    late_trial(iteration, guard, miss, grant_rel - offset, -1, 0, base);
+    grant = base + grant_rel;
+    read_edge = grant - offset;
+    check(registered_at(read_edge), $sformatf("%s: read registered at edge %0d", name, read_edge));
+    cancels = array.count_events(EV_HALF, bank, base, base + 1500) + array.count_events(EV_ABORT, bank, base, base + 1500);
+    beats = array.count_events(EV_BEAT1, bank, base, base + 1500);
+    void'(array.find_event(EV_READ, miss, read_edge, read_cmd));
+    void'(array.find_event(EV_READ, miss, read_cmd, read_last));
+    case (outcome)
+      OUT_CANCEL: begin
+        check(cancels == 1 && array.count_events(EV_ABORT, bank, read_edge + 2, read_edge + 2) == 1,
+              $sformatf("%s: pulse aborted at edge %0d (%0d cancels)", name, read_edge + 2, cancels));
+        check(read_cmd > read_edge + 2, $sformatf("%s: the read goes after the cancel", name));
+        check(beats == iteration + 3, $sformatf("%s: %0d pulses started, %0d with the replay expected", name, beats,
+                                                iteration + 3));
+      end
+      OUT_WITHDRAW_CANCEL: begin
+        check(array.find_event(EV_BEAT0, trial_line, grant + 1, at) && at == grant + 2,
+              $sformatf("%s: beat 0 sampled at edge %0d (seen %0d)", name, grant + 2, at));
+        check(array.count_events(EV_BEAT1, bank, grant + 3, grant + 3) == 0,
+              $sformatf("%s: beat 1 withdrawn at edge %0d", name, grant + 3));
+        check(cancels == 1 && array.count_events(EV_HALF, bank, read_edge + 2, read_edge + 2) == 1,
+              $sformatf("%s: half pulse cancelled at edge %0d (%0d cancels)", name, read_edge + 2, cancels));
+        check(beats == iteration + 2, $sformatf("%s: %0d pulses started", name, beats));
+      end
+      OUT_WITHDRAW_BOTH: begin
+        check(cancels == 0, $sformatf("%s: no arr_cancel (%0d seen)", name, cancels));
+        check(array.count_events(EV_BEAT0, bank, grant + 2, grant + 3) == 0 &&
+              array.count_events(EV_BEAT1, bank, grant + 2, grant + 3) == 0,
+              $sformatf("%s: both beats withdrawn at edges %0d and %0d", name, grant + 2, grant + 3));
+        void'(array.find_event(EV_BEAT0, trial_line, read_edge, at));
+        check(read_cmd >= 0 && at > read_cmd, $sformatf("%s: replay after the read", name));
+        check(beats == iteration + 2, $sformatf("%s: %0d pulses started", name, beats));
+      end
+      OUT_PULSE_WAITS: begin
+        check(cancels == 0, $sformatf("%s: no cancel (%0d seen)", name, cancels));
+        void'(array.find_event(EV_BEAT0, trial_line, read_edge, at));
+        check(read_cmd >= 0 && at > read_cmd,
+              $sformatf("%s: pulse beat 0 (edge %0d) waits for the read (edge %0d)", name, at, read_cmd));
+        check(beats == iteration + 2, $sformatf("%s: %0d pulses started", name, beats));
+      end
+      OUT_READ_WAITS: begin
+        check(cancels == 0, $sformatf("%s: no cancel (%0d seen)", name, cancels));
+        if (offset >= -1)
+          check(array.count_events(EV_BEAT0, bank, grant + 2, grant + 2) == 1 &&
+                array.count_events(EV_BEAT1, bank, grant + 3, grant + 3) == 1,
+                $sformatf("%s: neither beat withdrawn", name));
+        void'(array.find_event(EV_DONE, trial_line, grant, done_edge));
+        check(done_edge > 0 && read_cmd > done_edge,
+              $sformatf("%s: the read (edge %0d) waits for the pulse to end (edge %0d)", name, read_cmd, done_edge));
+        check(beats == iteration + 2, $sformatf("%s: %0d pulses started, none replayed", name, beats));
+        check(read_last > 0 && read_last - read_edge <= array.read_bound(),
+              $sformatf("%s: read sent %0d cycles after it was registered, bound %0d", name, read_last - read_edge,
+                        array.read_bound()));
+        if (read_last - read_edge > read_wait_trials)
+          read_wait_trials = int'(read_last - read_edge);
+      end
+      default: ;
+    endcase
+
+    // Check the logged iterations
+    reg_expect(REG_LOG_WINDOW, {name, ": log entry"});
+    if (verbose)
+      $display("%s: %s, read sent at +%0d", name, outcome_name(outcome), read_cmd - read_edge);
+  endtask
+
+  // Aim a second miss at a replay
+  task automatic late_replay(input int iteration, input int guard, input int bank, input int miss_a,
+                             input int miss_b, input longint grant_rel);
+    string  name;
+    longint base;
+    longint at;
+    longint replay_rel;
+    longint read_cmd;
+    longint done_edge;
+    int     outcome;
+    for (int offset = -3; offset <= 0; offset += 3) begin
+      name = $sformatf("late cancel replay k=%0d bit=%0d d=%0d", iteration, guard, offset);
+      outcome = cancel_outcome(1, iteration, guard, offset, 32);
+      check(outcome == OUT_READ_WAITS, $sformatf("%s: reference outcome %s", name, outcome_name(outcome)));
+      late_trial(iteration, guard, miss_a, grant_rel + 3, -1, 0, base);
+      void'(array.find_event(EV_BEAT0, trial_line, base + grant_rel + 3, at));
+      replay_rel = at - 2 - base;
+      late_trial(iteration, guard, miss_a, grant_rel + 3, miss_b, replay_rel - offset, base);
+      check(array.count_events(EV_ABORT, bank, base, base + 1500) + array.count_events(EV_HALF, bank, base, base + 1500) == 1,
+            $sformatf("%s: only the first pulse is cancelled", name));
+      void'(array.find_event(EV_DONE, trial_line, base + replay_rel, done_edge));
+      void'(array.find_event(EV_READ, miss_b, base + replay_rel - offset, read_cmd));
+      check(done_edge > 0 && read_cmd > done_edge,
+            $sformatf("%s: the read waits for the replay to end (read %0d, end %0d)", name, read_cmd, done_edge));
+    end
+  endtask
+
+  task automatic late_iterations();
+    int     bank;
+    int     miss_a;
+    int     miss_b;
+    int     offsets [$];
+    string  offset_list;
+    longint base;
+    longint at;
+    longint grant_rel [2];
+    bank = 6;
+    trial_line = line_addr(bank, 40);
+    miss_a = line_addr(bank, 41);
+    miss_b = line_addr(bank, 42);
+    trial_data = rand_line();
+    trial_cells = get_cells(trial_line);
+    array.record = 1;
+    bridge.idle_random = 0;
+    read_wait_trials = 0;
+
+    // Collect the vector offsets
+    for (int i = 0; i < cancel_vector_count; i++) begin
+      int offset;
+      bit known;
+      offset = int'($signed(cancel_vectors[i][23:16]));
+      known = 0;
+      foreach (offsets[j])
+        if (offsets[j] == offset)
+          known = 1;
+      if (!known && cancel_vectors[i][15:8] == 32 && cancel_vectors[i][32] == 0)
+        offsets.push_back(offset);
+    end
+    offset_list = "";
+    foreach (offsets[i])
+      offset_list = $sformatf("%s %0d", offset_list, offsets[i]);
+    $display("late cancel: offsets%s against iterations 0 to 3", offset_list);
+
+    for (int k = 0; k < 4; k++) begin
+      // Find the undisturbed grant
+      for (int guard = 0; guard < 2; guard++) begin
+        late_trial(k, guard, -1, 0, -1, 0, base);
+        at = nth_event(EV_BEAT0, trial_line, base, k + 1);
+        grant_rel[guard] = at - 2 - base;
+      end
+      check(grant_rel[0] > 0 && grant_rel[0] == grant_rel[1],
+            $sformatf("late cancel k=%0d: undisturbed grant at +%0d with the bit clear and +%0d with it set", k,
+                      grant_rel[0], grant_rel[1]));
+      $display("late cancel: iteration %0d granted at +%0d cycles after reset", k, grant_rel[0]);
+      for (int guard = 0; guard < 2; guard++)
+        foreach (offsets[i])
+          late_offset(k, guard, bank, miss_a, grant_rel[0], offsets[i]);
+
+      // Check replays
+      if (k == 1)
+        late_replay(k, 1, bank, miss_a, miss_b, grant_rel[0]);
+      if (k == 2)
+        late_replay(k, 0, bank, miss_a, miss_b, grant_rel[0]);
+    end
+    $display("late cancel: longest wait of a withheld read %0d cycles, bound %0d", read_wait_trials,
+             array.read_bound());
+    bridge.idle_random = 1;
+    array.record = 0;
+  endtask
+
+  // --------------------------------------------------------------------------------------------------------------
+  // A CTRL write landing among reads that would cancel
+
+  longint write_address;
+  longint write_done;
+  int     write_delays [$];
+
+  // Write CTRL and note its edges
+  task automatic timed_ctrl_write(input int guard);
+    @(posedge hclk);
+    fork
+      begin
+        ctrl_write({28'd0, 1'(guard), 3'b001});
+        write_done = cycle;
+      end
+      begin
+        while (ahb.phase != 2)
+          @(posedge clk);
+        write_address = cycle;
+      end
+    join
+  endtask
+
+  // Wait for late pulses
+  task automatic wait_late_pulses(input int addrs [$], input string name, output bit ready);
+    line_info ln;
+    longint   limit;
+    limit = cycle + 2000;
+    do begin
+      @(posedge clk);
+      ready = 1;
+      foreach (addrs[i]) begin
+        ln = find_line(addrs[i]);
+        if (ln == null || ln.state != ST_PROG || !ln.in_pulse || ln.pulses < 2 || array.run_replay[addrs[i] & 15])
+          ready = 0;
+      end
+    end while (!ready && cycle < limit);
+    check(ready, $sformatf("%s: lines in a late pulse together", name));
+  endtask
+
+  // Bit set, one late pulse, eight misses to its bank at consecutive edges from the address phase on. The first
+  // read judged with the cleared bit cancels, at E3, and gives W.
+  task automatic late_write_clears(input int index, inout int pinned);
+    string  name;
+    int     addr;
+    int     first;
+    longint base;
+    longint start;
+    longint edges [$];
+    longint cancel_edge;
+    longint w;
+    bit     ready;
+    name = $sformatf("late cancel write clearing the bit (%0d)", index);
+    addr = line_addr(6, 50 + index);
+    restart_core(base);
+    wait_hcycles(4);
+    reg_write(REG_LOOP, 32'h0006_202e);
+    ctrl_write(32'h9);
+    array.clear_events();
+    bridge.read_edges.delete();
+    bridge.push_write(addr, rand_line(), 0, PASS_NEVER, 0);
+    wait_late_pulses('{addr}, name, ready);
+    if (!ready)
+      return;
+    start = line(addr).pulse_edge;
+    write_address = -1;
+    fork
+      timed_ctrl_write(0);
+      begin
+        while (write_address < 0)
+          @(posedge clk);
+        for (int j = 0; j < 8; j++)
+          bridge.push_read(line_addr(6, 56 + j), write_address + 1 + j);
+      end
+    join
+    wait_idle(2000, name);
+
+    // Check the reads and the cancel
+    foreach (bridge.read_edges[j])
+      edges.push_back(bridge.read_edges[j]);
+    check(edges.size() == 8 && edges[0] >= start && edges[7] + 1 <= start + sh_verify_wait - 3,
+          $sformatf("%s: reads registered inside the cancel window of the pulse started at edge %0d", name, start));
+    check(array.count_events(EV_ABORT, 6, base, cycle) + array.count_events(EV_HALF, 6, base, cycle) <= 1,
+          $sformatf("%s: one cancel at most", name));
+    first = -1;
+    if (array.find_event(EV_ABORT, addr, start, cancel_edge)) begin
+      foreach (edges[j])
+        if (edges[j] + 2 == cancel_edge)
+          first = j;
+      check(first >= 0, $sformatf("%s: cancel at edge %0d is E3 of a read", name, cancel_edge));
+    end
+    if (first >= 0) begin
+      w = edges[first];
+      check(w > write_address && w <= write_done,
+            $sformatf("%s: W = %0d lies after the address phase (%0d) and by the completion (%0d)", name, w,
+                      write_address, write_done));
+      if (first > 0 && edges[first - 1] == w - 1) begin
+        pinned++;
+        write_delays.push_back(int'(w - write_address));
+      end
+    end else begin
+      check(edges.size() != 0 && edges[edges.size() - 1] <= write_done,
+            $sformatf("%s: no read cancels, and the last read (edge %0d) comes after the completion (edge %0d)", name,
+                      edges[edges.size() - 1], write_done));
+    end
+    $display("%s: address phase at %0d, done at %0d, reads from %0d to %0d, first judged with the cleared bit at %0d",
+             name, write_address, write_done, edges[0], edges[edges.size() - 1], first >= 0 ? edges[first] : -1);
+  endtask
+
+  // Bit clear, late pulses on banks 0 to 2, a miss to each at W - 1, W and W + 1 with W placed from the clearing
+  // runs. Reads judged with the old value cancel and must all precede those judged with the new one.
+  task automatic late_write_sets(input int index, input int delay, inout int pinned);
+    string  name;
+    int     addrs [$];
+    longint base;
+    longint starts [3];
+    longint edges [$];
+    longint first_new;
+    longint last_old;
+    bit     ready;
+    bit     judged_new;
+    int     cancels;
+    name = $sformatf("late cancel write setting the bit (%0d)", index);
+    restart_core(base);
+    wait_hcycles(4);
+    reg_write(REG_LOOP, 32'h0006_202e);
+    ctrl_write(32'h1);
+    array.clear_events();
+    bridge.read_edges.delete();
+    for (int b = 0; b < 3; b++) begin
+      addrs.push_back(line_addr(b, 50 + index));
+      bridge.push_write(addrs[b], rand_line(), 0, PASS_NEVER, 0);
+    end
+    wait_late_pulses(addrs, name, ready);
+    if (!ready)
+      return;
+    foreach (addrs[b])
+      starts[b] = line(addrs[b]).pulse_edge;
+    write_address = -1;
+    fork
+      timed_ctrl_write(1);
+      begin
+        while (write_address < 0)
+          @(posedge clk);
+        for (int b = 0; b < 3; b++)
+          bridge.push_read(line_addr(b, 56 + index), write_address + delay - 2 + b);
+      end
+    join
+    wait_idle(2000, name);
+
+    first_new = -1;
+    last_old = -1;
+    foreach (bridge.read_edges[b])
+      edges.push_back(bridge.read_edges[b]);
+    check(edges.size() == 3, $sformatf("%s: three reads registered", name));
+    foreach (edges[b]) begin
+      if (b >= 3)
+        break;
+      if (!(edges[b] >= starts[b] && edges[b] + 1 <= starts[b] + sh_verify_wait - 3)) begin
+        $display("note: %s: read of bank %0d at edge %0d is outside the cancel window of the pulse from edge %0d", name,
+                 b, edges[b], starts[b]);
+        continue;
+      end
+      cancels = array.count_events(EV_ABORT, b, edges[b] + 1, edges[b] + 40);
+      check(cancels == array.count_events(EV_ABORT, b, edges[b] + 2, edges[b] + 2),
+            $sformatf("%s: cancel of bank %0d at E3 of its read", name, b));
+      judged_new = (cancels == 0);
+      if (judged_new) begin
+        if (first_new < 0)
+          first_new = edges[b];
+      end else begin
+        check(first_new < 0, $sformatf("%s: read at edge %0d judged with the old value after one at edge %0d with the new",
+                                       name, edges[b], first_new));
+        last_old = edges[b];
+      end
+      if (edges[b] < write_address)
+        check(!judged_new, $sformatf("%s: read at edge %0d, before the address phase (edge %0d), judged with the set bit",
+                                     name, edges[b], write_address));
+      if (edges[b] > write_done)
+        check(judged_new, $sformatf("%s: read at edge %0d, after the write completed (edge %0d), judged with the clear bit",
+                                    name, edges[b], write_done));
+    end
+    if (first_new >= 0 && last_old >= 0 && first_new == last_old + 1)
+      pinned++;
+    $display("%s: address phase at %0d, done at %0d, last read with the clear bit at %0d, first with the set bit at %0d",
+             name, write_address, write_done, last_old, first_new);
+  endtask
+
+  task automatic late_write_timing();
+    int     pinned_clear;
+    int     pinned_set;
+    int     delay;
+    int     counts [int];
+    string  found;
+    longint base;
+    found = "";
+    pinned_clear = 0;
+    pinned_set = 0;
+    write_delays.delete();
+    array.record = 1;
+    for (int i = 0; i < 4; i++)
+      late_write_clears(i, pinned_clear);
+    check(pinned_clear > 0, "late cancel: a clearing write located between reads at consecutive edges");
+
+    // Aim at the most frequent W
+    foreach (write_delays[i]) begin
+      found = $sformatf("%s %0d", found, write_delays[i]);
+      if (counts.exists(write_delays[i]))
+        counts[write_delays[i]]++;
+      else
+        counts[write_delays[i]] = 1;
+    end
+    delay = 3;
+    foreach (counts[d])
+      if (!counts.exists(delay) || counts[d] > counts[delay])
+        delay = d;
+    $display("late cancel: W seen%s edges after the address phase, setting runs aim at %0d", found, delay);
+    for (int i = 0; i < 4; i++)
+      late_write_sets(i, delay, pinned_set);
+    $display("late cancel: %0d clearing and %0d setting writes located between reads at consecutive edges",
+             pinned_clear, pinned_set);
+    restart_core(base);
+    wait_hcycles(4);
+    reg_write(REG_LOOP, 32'h0008_202e);
+    array.record = 0;
+  endtask
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Traffic with the bit written now and then
+
+  task automatic late_traffic(int length);
+    bit     running;
+    int     pool [$];
+    int     busy_banks [$];
+    int     value;
+    longint stop;
+    for (int i = 0; i < 48; i++)
+      pool.push_back(line_addr(i % 16, 8 + i / 16));
+    cancel_rule_strict = 1;
+    running = 1;
+    stop = cycle + length;
+    value = 0;
+    fork
+      begin
+        while (cycle < stop) begin
+          if (bridge.writes_waiting() < 2 && rand_range(0, 3) == 0)
+            bridge.push_write(pool[rand_range(0, pool.size() - 1)], rand_line(), rand_range(0, 2), rand_range(3, 6), 0);
+          if (bridge.read_addr_q.size() < 2 && rand_range(0, 2) == 0) begin
+            busy_banks.delete();
+            for (int b = 0; b < 16; b++)
+              if (array.run_valid[b])
+                busy_banks.push_back(b);
+            if (busy_banks.size() != 0 && rand_range(0, 1) == 0)
+              bridge.push_read(line_addr(busy_banks[rand_range(0, busy_banks.size() - 1)], rand_range(40, 47)), 0);
+            else
+              bridge.push_read(pool[rand_range(0, pool.size() - 1)], 0);
+          end
+          @(posedge clk);
+        end
+        running = 0;
+      end
+      begin
+        while (running) begin
+          wait_cycles(rand_range(100, 400));
+          value = 1 - value;
+          ctrl_write({28'd0, 1'(value), 3'b001});
+          reg_expect(REG_CTRL, "late cancel traffic CTRL");
+        end
+      end
+    join
+    ctrl_write(32'h1);
+    final_checks("late cancel traffic");
+    cancel_rule_strict = 0;
+    $display("late cancel traffic: %0d late pulses cancelled with the bit clear, %0d misses withheld by late pulses, %0d early pulses cancelled with the bit set",
+             rule_cancels, rule_withheld, rule_early);
+    check(rule_cancels > 0 && rule_withheld > 0 && rule_early > 0,
+          "late cancel traffic: each outcome of the rule reached");
+  endtask
+
+  // --------------------------------------------------------------------------------------------------------------
+  // Runs
+
+  task automatic test_late_cancel();
+    forget_withdrawals();
+    init_regions(0, 16);
+    cancel_vector_count = load_cancel_vectors();
+    $display("late cancel: %0d cancel vectors from %s", cancel_vector_count, CANCEL_FILE);
+    check(cancel_vector_count >= 100, $sformatf("late cancel: %0d vectors read from %s", cancel_vector_count,
+                                                CANCEL_FILE));
+
+    // Check the read-back
+    $display("late cancel: CTRL bit 3");
+    reg_expect_value(REG_CTRL, 32'h1, "late cancel CTRL after reset");
+    ctrl_write(32'h9);
+    reg_expect_value(REG_CTRL, 32'h9, "late cancel CTRL bit 3 set");
+    ctrl_write(32'hffff_fff7);
+    reg_expect_value(REG_CTRL, 32'h7, "late cancel CTRL bit 3 clear, others set");
+    ctrl_write(32'hffff_ffff);
+    reg_expect_value(REG_CTRL, 32'hf, "late cancel CTRL all ones");
+    ctrl_write(32'h8);
+    reg_expect_value(REG_CTRL, 32'h8, "late cancel CTRL bit 3 alone");
+    ctrl_write(32'h9);
+    @(posedge hclk);
+    #(HRESET_RELEASE);
+    ahb_reset_for(80.0);
+    wait_hcycles(2);
+    reg_expect_value(REG_CTRL, 32'h9, "late cancel CTRL after hresetn alone");
+    @(posedge clk);
+    #(clk_period * 0.3);
+    core_reset_for(core_reset_min());
+    access_after_core_reset("late cancel CTRL after rst_n");
+    reg_expect_value(REG_CTRL, 32'h1, "late cancel CTRL after rst_n");
+
+    // Check each iteration
+    late_iterations();
+
+    // Write the bit among reads
+    late_write_timing();
+
+    // Toggle the bit in traffic
+    late_traffic(6000);
+  endtask
+
+  task automatic test_late_storm();
+    int     total;
+    int     storm_bank;
+    int     next_row;
+    int     next_line [16];
+    int     last_line [16];
+    int     written;
+    bit     storm_on;
+    bit     spread;
+    int     answered;
+    line_info ln;
+    forget_withdrawals();
+    init_regions(0, 16);
+    answered = bridge.responses;
+    total = 96;
+    storm_bank = 5;
+    next_row = 0;
+    for (int b = 0; b < 16; b++) begin
+      next_line[b] = 0;
+      last_line[b] = -1;
+    end
+    stall_checks = 0;
+    stall_late_checks = 0;
+    ctrl_write(32'h9);
+    cancel_rule_strict = 1;
+    lane_watch = 1;
+    $display("late storm: NO_LATE_CANCEL set, %0d lines at most one a bank, reads to bank %0d then to every busy bank",
+             total, storm_bank);
+    written = 0;
+    storm_on = 1;
+    spread = 0;
+    fork
+      // Write one line per bank at a time, so that no two lanes share a bank
+      begin
+        while (written < total) begin
+          for (int b = 0; b < 16 && written < total; b++) begin
+            if (last_line[b] >= 0) begin
+              ln = find_line(last_line[b]);
+              if (ln == null || !ln.has_data || ln.state != ST_IDLE)
+                continue;
+            end
+            if (bridge.writes_waiting() >= 2)
+              continue;
+            last_line[b] = line_addr(b, next_line[b]);
+            next_line[b]++;
+            bridge.push_write(last_line[b], rand_line(), rand_range(0, 1), rand_range(3, 5), 0);
+            written++;
+            if (written == total / 2)
+              spread = 1;
+          end
+          @(posedge clk);
+        end
+      end
+
+      // Read misses back to back
+      begin
+        while (storm_on) begin
+          if (bridge.read_addr_q.size() < 3) begin
+            int bank;
+            bank = storm_bank;
+            if (spread) begin
+              int busy [$];
+              for (int b = 0; b < 16; b++)
+                if (array.run_valid[b] || array.busy[b])
+                  busy.push_back(b);
+              if (busy.size() != 0)
+                bank = busy[rand_range(0, busy.size() - 1)];
+            end
+            bridge.push_read(line_addr(bank, 44 + next_row), 0);
+            next_row = (next_row + 1) % 20;
+          end
+          @(posedge clk);
+        end
+      end
+      begin
+        wait_releases(total, 50000, "late storm: writes under the read stream");
+        storm_on = 0;
+      end
+    join
+    lane_watch = 0;
+    $display("late storm: %0d lines released, %0d reads answered, %0d lane waits checked (%0d of late pulses)", releases,
+             bridge.responses - answered, stall_checks, stall_late_checks);
+    $display("late storm: longest waits %0d (verify read, bound %0d), %0d (late pulse, bound %0d), %0d (early pulse, bound %0d), %0d (replay, bound %0d)",
+             stall_verify_max, UNIT_BOUND, stall_late_max, PULSE_BOUND, stall_pulse_max, 2 * PULSE_BOUND,
+             stall_replay_max, PULSE_BOUND);
+    $display("late storm: %0d misses withheld by late pulses, %0d early pulses cancelled; longest read wait %0d cycles",
+             rule_withheld, rule_early, read_wait_max);
+    check(stall_late_checks > 0 && rule_withheld > 0, "late storm: late pulses met the read stream");
+    final_checks("late storm");
+    cancel_rule_strict = 0;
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
@@ -269,6 +269,7 @@
   int sh_enable;
   int sh_irq_en_log;
   int sh_irq_en_ovf;
+  int sh_no_late_cancel;
   int sh_iter_period;
   int sh_verify_wait;
   int sh_iter_limit;
@@ -286,6 +287,7 @@
     sh_enable = 1;
     sh_irq_en_log = 0;
     sh_irq_en_ovf = 0;
+    sh_no_late_cancel = 0;
     sh_iter_period = 46;
     sh_verify_wait = 32;
     sh_iter_limit = 8;
