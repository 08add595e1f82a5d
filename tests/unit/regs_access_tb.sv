// Register block access testbench
`timescale 1ns/100fs

module regs_access_tb;

`include "regs_harness.svh"

    localparam int IRQ_SETTLE = 4;

    // Register model: value after reset and writable bits
    bit [31:0] model [12];
    bit [31:0] wmask [12];

    task automatic model_reset();
        model[0]  = 32'h0000_0001;  wmask[0]  = 32'h0000_0007;
        model[1]  = 32'h0008_202E;  wmask[1]  = 32'h000F_FFFF;
        model[2]  = 32'h0000_0302;  wmask[2]  = 32'h0000_0F0F;
        model[3]  = 32'h0000_0808;  wmask[3]  = 32'h0000_FFFF;
        model[4]  = 32'h0000_FFFF;  wmask[4]  = 32'h0000_FFFF;
        model[5]  = 32'h0;          wmask[5]  = 32'h0;
        model[6]  = 32'h0;          wmask[6]  = 32'h0;
        model[7]  = 32'h0;          wmask[7]  = 32'h0;
        model[8]  = 32'h0;          wmask[8]  = 32'h0;
        model[9]  = 32'h0;          wmask[9]  = 32'h0;
        model[10] = 32'h0;          wmask[10] = 32'h0000_03FF;
        model[11] = 32'h0;          wmask[11] = 32'h0;
    endtask

    function automatic bit [31:0] model_write(input int w, input bit [31:0] v);
        bit [31:0] n;
        n = v & wmask[w];
        if (w == 1 && n[19:16] == 4'd0) n[19:16] = 4'd1;
        return n;
    endfunction

    task automatic check_outputs(input string when);
        check_eq({29'd0, u_regs.irq_en_ovf, u_regs.irq_en_log, ctrl_enable}, model[0], {when, " CTRL outputs"});
        check_eq({12'd0, iter_limit, verify_wait, iter_period}, model[1], {when, " LOOP outputs"});
        check_eq({20'd0, reset_weight, 4'd0, set_weight}, model[2], {when, " WEIGHTS outputs"});
        check_eq({16'd0, reset_step, set_step}, model[3], {when, " AMP_STEP outputs"});
        check_eq({16'd0, reset_max, set_max}, model[4], {when, " AMP_MAX outputs"});
    endtask

    task automatic read_all(input string when);
        for (int w = 0; w < 12; w++) begin
            if (w == 11) continue;
            ahb_expect(12'(w * 4), model[w], $sformatf("%s read of word %0d", when, w));
        end
    endtask

    // Data-phase lengths by access type
    int min_len [string];
    int max_len [string];

    task automatic note_len(input string kind, input int len);
        if (!min_len.exists(kind) || len < min_len[kind]) min_len[kind] = len;
        if (!max_len.exists(kind) || len > max_len[kind]) max_len[kind] = len;
    endtask

    // Stimulus streams
    bit eq_on = 0;
    bit lines_on = 0;
    int lookup_pct = 0;

    always @(posedge clk) begin
        eq_valid     <= eq_on && ($urandom_range(0, 3) != 0);
        eq_flags     <= 8'($urandom);
        line_release <= lines_on ? 8'($urandom) & 8'($urandom) : 8'd0;
        lookup_valid <= int'($urandom_range(0, 99)) < lookup_pct;
        lookup_region <= 10'($urandom);
    end

    // Random pushes beside register traffic
    int push_pct = 0;
    int push_waits = 0;

    always @(posedge clk) begin
        if (push_pct > 0) begin
            push_valid <= int'($urandom_range(0, 99)) < push_pct;
            push_entry <= $urandom;
        end
        if (u_log.rd_valid && !u_log.rd_busy && u_log.push_ok)
            push_waits <= push_waits + 1;
    end

    task automatic push_log(input int n);
        wait_clk(1);
        for (int i = 0; i < n; i++) begin
            push_valid = 1'b1;
            push_entry = $urandom;
            wait_clk(1);
        end
        push_valid = 1'b0;
        wait_clk(2);
    endtask

    // Helpers that run beside a transfer
    bit irq_at_end;
    int cause_delay;

    task automatic push_with_pop();
        wait (log_pop_valid);
        push_valid = 1'b1;
        push_entry = 32'hCAFE_0001;
        wait_clk(1);
        push_valid = 1'b0;
    endtask

    // irq must be low when the clearing write completes
    task automatic irq_at_completion();
        wait (u_ahb.state == 3'd3);
        wait (u_ahb.state == 3'd0);
        @(negedge hclk);
        irq_at_end = irq;
    endtask

    task automatic push_after_clear();
        wait (u_regs.wr_status);
        if (cause_delay > 0) wait_clk(cause_delay);
        push_valid = 1'b1;
        push_entry = 32'hBEEF_0000 | 32'(cause_delay);
        wait_clk(1);
        push_valid = 1'b0;
    endtask

    initial begin
        bit [31:0] v;
        bit [31:0] got;
        int        w;

        model_reset();
        power_on();

        // Reset values and outputs
        $display("[%0t] reset values", $time);
        if (bad_expect) model[0] = 32'h0;
        read_all("reset");
        check_outputs("reset");
        if (bad_expect) model[0] = 32'h1;

        // Random writes and read-back of every register
        $display("[%0t] write and read back", $time);
        for (int pass = 0; pass < 40; pass++) begin
            w = $urandom_range(0, 10);
            v = $urandom;
            if (pass < 5) v[19:16] = 4'd0;
            if (w == 5 || w == 6 || w == 8) continue;
            ahb_write(12'(w * 4), v);
            model[w] = wmask[w] != 0 ? model_write(w, v) : model[w];
            read_all($sformatf("pass %0d", pass));
            check_outputs($sformatf("pass %0d", pass));
        end

        // Unmapped offsets read 0 and ignore writes
        $display("[%0t] unmapped offsets", $time);
        for (int i = 0; i < 8; i++) begin
            bit [11:0] a;
            a = (i < 4) ? 12'h030 + 12'(i * 4 * 61) : 12'h800 + 12'($urandom_range(0, 511) * 4);
            if (i == 3) a = 12'h3FC;
            ahb_write(a, $urandom);
            ahb_expect(a, 32'd0, $sformatf("unmapped %03h", a));
        end
        read_all("after unmapped writes");

        // Sizes other than a word give ERROR and change nothing
        $display("[%0t] ERROR for hsize != 2", $time);
        for (int s = 0; s < 8; s++) begin
            if (s == 2) continue;
            xq.delete();
            xq.push_back(mk(1, A_LOOP, 32'h0001_0101, 3'(s)));
            xq.push_back(mk(0, A_CTRL, 0, 3'(s)));
            xq.push_back(mk(0, A_LOOP, 0));
            ahb_run();
            check(xq[0].done && xq[0].resp == 1, $sformatf("write hsize %0d ERROR", s));
            check(xq[1].done && xq[1].resp == 1, $sformatf("read hsize %0d ERROR", s));
            check(xq[2].done && xq[2].resp == 0, "word read after ERROR OKAY");
            check_eq(xq[2].rdata, model[1], "LOOP unchanged by a byte write");
            note_len("error", xq[0].cycles);
        end

        // Back-to-back pipelined transfers with gaps
        $display("[%0t] pipelined transfers", $time);
        for (int pass = 0; pass < 30; pass++) begin
            bit [31:0] exp [$];
            exp.delete();
            xq.delete();
            for (int k = 0; k < 6; k++) begin
                w = $urandom_range(0, 4);
                if ($urandom_range(0, 1)) begin
                    v = $urandom;
                    xq.push_back(mk(1, 12'(w * 4), v, 3'd2, $urandom_range(0, 2)));
                    model[w] = model_write(w, v);
                    exp.push_back(32'hx);
                end else begin
                    xq.push_back(mk(0, 12'(w * 4), 0, 3'd2, $urandom_range(0, 2)));
                    exp.push_back(model[w]);
                end
            end
            ahb_run();
            foreach (xq[k]) begin
                check(xq[k].done && !xq[k].resp, "pipelined transfer OKAY");
                if (!xq[k].write) check_eq(xq[k].rdata, exp[k], $sformatf("pipelined read %0d", k));
                note_len(xq[k].write ? "write" : "read", xq[k].cycles);
                if (k > 0 && xq[k].gap == 0) note_len("back_to_back", xq[k].cycles);
            end
        end
        read_all("after pipelined");

        // Equal-cost count
        $display("[%0t] EQCOUNT", $time);
        ahb_write(A_EQCOUNT, 32'h1234);
        wait_clk(3);
        eq_model = 0;
        ahb_expect(A_EQCOUNT, 0, "EQCOUNT after clear");
        eq_on = 1;
        wait_clk(500);
        eq_on = 0;
        wait_clk(4);
        ahb_expect(A_EQCOUNT, 32'(eq_model), "EQCOUNT after a stream");
        check(eq_model > 1000, "EQCOUNT stream counted many words");
        ahb_write(A_EQCOUNT, 0);
        ahb_expect(A_EQCOUNT, 0, "EQCOUNT cleared");

        // Saturation from a count near the top
        wait_clk(1);
        force u_regs.eq_count = 32'hFFFF_FFF0;
        wait_clk(1);
        release u_regs.eq_count;
        eq_on = 1;
        wait_clk(40);
        eq_on = 0;
        wait_clk(4);
        ahb_expect(A_EQCOUNT, 32'hFFFF_FFFF, "EQCOUNT saturates");
        ahb_write(A_EQCOUNT, 0);

        // Released lines
        $display("[%0t] LINES", $time);
        lines_model = 0;
        lines_on = 1;
        wait_clk(300);
        lines_on = 0;
        wait_clk(4);
        ahb_expect(A_LINES, 32'(lines_model), "LINES after a stream");
        wait_clk(1);
        force u_regs.lines = 32'hFFFF_FFFE;
        wait_clk(1);
        release u_regs.lines;
        lines_model = 64'hFFFF_FFFE;
        lines_on = 1;
        wait_clk(20);
        lines_on = 0;
        wait_clk(4);
        ahb_expect(A_LINES, 32'(lines_model), "LINES wraps");

        // Fail log: push, window, pop
        $display("[%0t] fail log", $time);
        push_log(20);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd0, 7'd0, 9'd20}, "LOG_STATE after 20 pushes");
        ahb_expect(A_STATUS, 32'h1, "STATUS.LOGGED after pushes");
        for (int i = 0; i < 20; i++)
            ahb_expect(A_LOG_WINDOW + 12'(i * 4), lm_mem[i], $sformatf("log window %0d", i));
        ahb_write(A_LOG_POP, 7);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd7, 7'd0, 9'd13}, "LOG_STATE after pop 7");
        ahb_write(A_LOG_POP, 32'hFFFF_FE00 | 32'd100);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd20, 7'd0, 9'd0}, "LOG_STATE after popping more than unread");
        ahb_write(A_LOG_WINDOW, 32'h5555_5555);
        ahb_expect(A_LOG_WINDOW, lm_mem[0], "log window ignores writes");

        // Fill to 256, then overflow
        push_log(250);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd20, 7'd0, 9'd250}, "LOG_STATE with 250 unread");
        ahb_expect(A_STATUS, 32'h1, "no overflow below 256");
        push_log(10);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd20, 7'd0, 9'd256}, "LOG_STATE full");
        ahb_expect(A_STATUS, 32'h3, "STATUS.LOG_OVERFLOW after a dropped push");
        check(lm_dropped == 4, $sformatf("4 pushes dropped, model %0d", lm_dropped));
        for (int i = 0; i < 256; i++)
            ahb_expect(A_LOG_WINDOW + 12'(i * 4), lm_mem[i], $sformatf("full log window %0d", i));

        // Pop and push in the same cycle
        fork
            ahb_write(A_LOG_POP, 3);
            push_with_pop();
        join
        wait_clk(3);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd23, 7'd0, 9'd253}, "push dropped in the pop cycle of a full log");
        push_log(2);
        ahb_expect(A_LOG_STATE, {8'd0, 8'd23, 7'd0, 9'd255}, "LOG_STATE after pop and pushes");
        // Window reads while lanes push (a push takes the macro first)
        ahb_write(A_LOG_POP, 255);
        push_pct = 40;
        for (int i = 0; i < 200; i++) begin
            int idx;
            int offset;
            offset = $urandom_range(0, 1);
            if (lm_unread <= offset) begin
                wait_clk(4);
                continue;
            end
            idx = (lm_index + offset) % 256;
            ahb_expect(A_LOG_WINDOW + 12'(idx * 4), lm_mem[idx], $sformatf("log window %0d under pushes", idx));
            if (lm_unread > 200) ahb_write(A_LOG_POP, 100);
        end
        push_pct = 0;
        wait_clk(1);
        push_valid = 1'b0;
        wait_clk(3);
        $display("[%0t] %0d window reads delayed by a push, %0d pushes in all, %0d dropped", $time,
                 push_waits, lm_pushes, lm_dropped);
        check(push_waits > 20, $sformatf("window reads delayed by a push: %0d", push_waits));
        ahb_write(A_STATUS, 32'h2);
        ahb_expect(A_STATUS, 32'h1, "STATUS W1C of LOG_OVERFLOW alone");
        ahb_write(A_STATUS, 32'h1);
        ahb_expect(A_STATUS, 32'h0, "STATUS cleared");

        // Region table with a lookup stream
        $display("[%0t] region table", $time);
        lookup_pct = 40;
        for (int r = 0; r < 1024; r++) begin
            v = $urandom;
            rt_busy[r] = 1;
            xq.delete();
            xq.push_back(mk(1, A_REGION_INDEX, 32'(r) | 32'hFFFF_FC00));
            xq.push_back(mk(1, A_REGION_DATA, v));
            ahb_run();
            check(xq[0].done && xq[1].done && !xq[0].resp && !xq[1].resp, "region write OKAY");
            rt_mem[r]   = v[15:0];
            rt_known[r] = 1;
            rt_busy[r]  = 0;
            if (r % 97 == 0) lookup_pct = (lookup_pct == 40) ? 90 : 40;
        end
        lookup_pct = 60;
        for (int r = 1023; r >= 0; r--) begin
            xq.delete();
            xq.push_back(mk(1, A_REGION_INDEX, 32'(r)));
            xq.push_back(mk(0, A_REGION_DATA, 0));
            xq.push_back(mk(0, A_REGION_INDEX, 0));
            ahb_run();
            check_eq(xq[1].rdata, {16'd0, rt_mem[r]}, $sformatf("REGION_DATA of region %0d", r));
            check_eq(xq[2].rdata, 32'(r), "REGION_INDEX read back");
            note_len("region_read", xq[1].cycles);
        end
        lookup_pct = 100;
        wait_clk(50);
        lookup_pct = 0;
        wait_clk(4);
        check(lk_checked > 1000, $sformatf("lookups checked: %0d", lk_checked));
        $display("[%0t] %0d lookups checked", $time, lk_checked);

        // irq from LOGGED: set, clear, settle
        $display("[%0t] irq", $time);
        ahb_write(A_CTRL, 32'h3);
        model[0] = 32'h3;
        ahb_write(A_LOG_POP, 256);
        push_log(1);
        wait_hclk(5);
        check(irq == 1'b1, "irq high after LOGGED with IRQ_EN_LOG");
        for (int pass = 0; pass < 20; pass++) begin
            if (pass > 0) begin
                push_log(1);
                wait_hclk(5);
                check(irq == 1'b1, "irq high again");
            end
            xq.delete();
            xq.push_back(mk(1, A_STATUS, 32'h1));
            xq.push_back(mk(0, A_STATUS, 0));
            fork
                ahb_run();
                irq_at_completion();
            join
            check(irq_at_end == 1'b0, "irq low in the cycle the clearing write completes");
            check(xq[0].done && !xq[0].resp, "STATUS write OKAY");
            check_eq(xq[1].rdata, 0, "STATUS after clear");
            check(xq[0].end_cycle - xq[0].ack_cycle == IRQ_SETTLE + 1,
                  $sformatf("STATUS write ends IRQ_SETTLE cycles later (%0d)", xq[0].end_cycle - xq[0].ack_cycle));
            note_len("status_write", xq[0].cycles);
        end

        // A normal write ends one cycle after the synchronized ack
        ahb_write(A_WEIGHTS, 32'h0504);
        model[2] = 32'h0504;
        check(xq[0].end_cycle - xq[0].ack_cycle == 1, "normal write ends one cycle after ack is seen");

        // New cause right after the clear: irq stays high, no hang
        $display("[%0t] new cause after the clear", $time);
        for (int d = 0; d < 12; d++) begin
            push_log(1);
            wait_hclk(5);
            xq.delete();
            xq.push_back(mk(1, A_STATUS, 32'h3));
            cause_delay = d;
            fork
                ahb_run();
                push_after_clear();
            join
            check(xq[0].done && !xq[0].resp, "STATUS write with a new cause completes");
            check(xq[0].end_cycle - xq[0].ack_cycle == IRQ_SETTLE + 1,
                  "STATUS write with a new cause ends IRQ_SETTLE cycles later");
            wait_hclk(6);
            check(irq == 1'b1, $sformatf("irq high with a new cause %0d cycles after the clear", d));
            ahb_expect(A_STATUS, 32'h1, "LOGGED set by the new cause");
            ahb_write(A_LOG_POP, 256);
        end

        // irq from LOG_OVERFLOW
        ahb_write(A_STATUS, 32'h3);
        ahb_write(A_CTRL, 32'h5);
        model[0] = 32'h5;
        wait_hclk(6);
        check(irq == 1'b0, "irq low with no cause");
        push_log(257);
        wait_hclk(6);
        check(irq == 1'b1, "irq high from LOG_OVERFLOW");
        ahb_write(A_STATUS, 32'h1);
        check(irq == 1'b1, "irq stays high while LOG_OVERFLOW is set");
        ahb_write(A_STATUS, 32'h2);
        @(negedge hclk);
        check(irq == 1'b0, "irq low after clearing LOG_OVERFLOW");
        ahb_write(A_CTRL, 32'h0);
        model[0] = 32'h0;
        ahb_write(A_LOG_POP, 256);
        check_outputs("end");

        // Memory reads with no lookups or pushes in the way
        for (int i = 0; i < 30; i++) begin
            xq.delete();
            xq.push_back(mk(0, A_REGION_DATA, 0));
            xq.push_back(mk(0, A_LOG_WINDOW + 12'($urandom_range(0, 255) * 4), 0, 3'd2, 1));
            ahb_run();
            note_len("region_idle", xq[0].cycles);
            note_len("window_idle", xq[1].cycles);
        end

        // Data-phase lengths
        foreach (min_len[k])
            $display("[%0t] data phase %-14s %0d to %0d cycles", $time, k, min_len[k], max_len[k]);

        finish_bench("regs_access_tb");
    end

endmodule
