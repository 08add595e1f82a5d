--- a/rtl/wve_regs.v
+++ b/rtl/wve_regs.v
@@ -16,6 +16,7 @@
     output reg                  irq_level,
 
     output reg                  ctrl_enable,
+    output reg                  no_late_cancel,
     output reg  [7:0]           iter_period,
     output reg  [7:0]           verify_wait,
     output reg  [3:0]           iter_limit,
@@ -202,6 +203,15 @@
         end
     end
 
+    // Clock the late-cancel guard by the ungated clk rather than the CTRL gate, because the respin
+    // builds it from a spare scan flop on the clk leaves.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            no_late_cancel <= 1'b0;
+        else if (wr_ctrl)
+            no_late_cancel <= access_wdata[3];
+    end
+
     // Store an iteration limit of 0 as 1
     always @(posedge loop_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -340,7 +350,7 @@
     // Read data
     always @(*) begin
         case (access_addr)
-            CTRL:         read_value = {29'd0, irq_en_ovf, irq_en_log, ctrl_enable};
+            CTRL:         read_value = {28'd0, no_late_cancel, irq_en_ovf, irq_en_log, ctrl_enable};
             LOOP:         read_value = {12'd0, iter_limit, verify_wait, iter_period};
             WEIGHTS:      read_value = {20'd0, reset_weight, 4'd0, set_weight};
             AMP_STEP:     read_value = {16'd0, reset_step, set_step};
--- a/rtl/wve_lane_ctrl.v
+++ b/rtl/wve_lane_ctrl.v
@@ -32,6 +32,7 @@
     output wire [7:0]  set_amp,
     output wire [7:0]  reset_amp,
     output reg         replay,
+    output wire [3:0]  iteration,
     output wire        run_ok,
     input  wire        pgrant,
     input  wire        vgrant,
@@ -92,6 +93,7 @@
     assign row       = addr[15:4];
     assign set_amp   = set_q;
     assign reset_amp = reset_q;
+    assign iteration = iter;
 
     // Cancellable while the pulse is sure to be running when the cancel reaches the array:
     // the cancel must arrive within the array's pulse time and before the verify wait ends
--- a/rtl/wve_sched.v
+++ b/rtl/wve_sched.v
@@ -55,6 +55,8 @@
     input  wire [NUM_LANES*8-1:0]  lane_set_amp,
     input  wire [NUM_LANES*8-1:0]  lane_reset_amp,
     input  wire [NUM_LANES-1:0]    lane_replay,
+    input  wire [NUM_LANES*4-1:0]  lane_iter,
+    input  wire                    no_late_cancel,
     input  wire [NUM_LANES-1:0]    lane_run_ok,
     output reg  [NUM_LANES-1:0]    lane_pgrant,
     output reg  [NUM_LANES-1:0]    lane_vgrant,
@@ -234,6 +236,15 @@
     assign hr_grant = take_hr;
     assign pr_grant = nr_grant[NUM_LANES];
 
+    // Keep replays, and iterations 2 on under the late-cancel guard, from any cancel. Only registers
+    // feed this, so the read's own path to arr_cancel keeps its length.
+    reg [NUM_LANES-1:0] lane_keep;
+
+    always @(*) begin
+        for (i = 0; i < NUM_LANES; i = i + 1)
+            lane_keep[i] = lane_replay[i] | (no_late_cancel & (lane_iter[4*i +: 4] >= 4'd2));
+    end
+
     // Cancel compare for the read in the port register
     reg [NUM_LANES-1:0] cancel_hit;
     reg [NUM_LANES-1:0] withdraw;
@@ -241,7 +252,7 @@
 
     always @(*) begin
         for (i = 0; i < NUM_LANES; i = i + 1) begin
-            cancel_hit[i]  = rd_reg_valid & rd_miss & ~lane_replay[i] &
+            cancel_hit[i]  = rd_reg_valid & rd_miss & ~lane_keep[i] &
                              (lane_bank[4*i +: 4] == rd_reg_bank);
             withdraw[i]    = cancel_hit[i] & ~lane_cancel[i] & u_pulse & u_lane[i] & (u_ph0 | (u_ph1 & ~u_kill));
             send_cancel[i] = cancel_hit[i] & ~lane_cancel[i] & ((u_pulse & u_lane[i] & u_ph1 & ~u_kill) |
--- a/rtl/wve.v
+++ b/rtl/wve.v
@@ -93,6 +93,7 @@
     wire [31:0] req_wdata, ack_rdata;
 
     wire        ctrl_enable;
+    wire        no_late_cancel;
     wire [7:0]  iter_period, verify_wait;
     wire [3:0]  iter_limit, set_weight, reset_weight;
     wire [7:0]  set_step, reset_step, set_max, reset_max;
@@ -148,6 +149,7 @@
         .ack_rdata      (ack_rdata),
         .irq_level      (irq_level),
         .ctrl_enable    (ctrl_enable),
+        .no_late_cancel (no_late_cancel),
         .iter_period    (iter_period),
         .verify_wait    (verify_wait),
         .iter_limit     (iter_limit),
@@ -570,6 +572,7 @@
 
     // Scheduler
     wire [LN-1:0]    lane_preq, lane_vreq, lane_replay, lane_run_ok;
+    wire [LN*4-1:0]  lane_iter;
     wire [LN-1:0]    lane_pgrant, lane_vgrant, lane_cancel;
     wire [LN*4-1:0]  lane_bank;
     wire [LN*12-1:0] lane_row;
@@ -616,6 +619,8 @@
         .lane_set_amp    (lane_set_amp),
         .lane_reset_amp  (lane_reset_amp),
         .lane_replay     (lane_replay),
+        .lane_iter       (lane_iter),
+        .no_late_cancel  (no_late_cancel),
         .lane_run_ok     (lane_run_ok),
         .lane_pgrant     (lane_pgrant),
         .lane_vgrant     (lane_vgrant),
@@ -678,6 +683,7 @@
                 .set_amp        (lane_set_amp[8*l +: 8]),
                 .reset_amp      (lane_reset_amp[8*l +: 8]),
                 .replay         (lane_replay[l]),
+                .iteration      (lane_iter[4*l +: 4]),
                 .run_ok         (lane_run_ok[l]),
                 .pgrant         (lane_pgrant[l]),
                 .vgrant         (lane_vgrant[l]),
