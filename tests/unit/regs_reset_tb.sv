// Register block reset testbench
`timescale 1ns/100fs

module regs_reset_tb;

// This bench also drives the whole top, for its hresetn wiring
`define REGS_TOP
`include "regs_harness.svh"

    localparam real RST_MIN  = 16 * 2 * CLK_HALF;
    localparam real HRST_MIN = 4 * 2 * HCLK_HALF;

    localparam bit [31:0] LOOP_RESET = 32'h0008_202E;

    bit [31:0] cfg [5];
    bit [31:0] cfg_mask [5];

    initial begin
        cfg_mask[0] = 32'h7;
        cfg_mask[1] = 32'hF_FFFF;
        cfg_mask[2] = 32'h0F0F;
        cfg_mask[3] = 32'hFFFF;
        cfg_mask[4] = 32'hFFFF;
    end

    function automatic bit [31:0] masked(input int w, input bit [31:0] v);
        bit [31:0] n;
        n = v & cfg_mask[w];
        if (w == 1 && n[19:16] == 0) n[19:16] = 1;
        return n;
    endfunction

    task automatic cfg_reset();
        cfg[0] = 32'h1;
        cfg[1] = LOOP_RESET;
        cfg[2] = 32'h0302;
        cfg[3] = 32'h0808;
        cfg[4] = 32'hFFFF;
    endtask

    // Random configuration, kept in the model
    task automatic cfg_randomize();
        for (int w = 0; w < 5; w++) begin
            bit [31:0] v;
            v = $urandom;
            if (w == 0) v[0] = 1'b1;
            ahb_write(12'(w * 4), v);
            cfg[w] = masked(w, v);
        end
    endtask

    task automatic cfg_check(input string when, input int skip = -1, input bit [31:0] alt = 0);
        for (int w = 0; w < 5; w++) begin
            bit [31:0] got;
            ahb_read(12'(w * 4), got);
            if (w == skip)
                check(got == cfg[w] || got == alt,
                      $sformatf("%s: word %0d is %08h, expected %08h or %08h", when, w, got, cfg[w], alt));
            else
                check_eq(got, cfg[w], $sformatf("%s: word %0d", when, w));
        end
    endtask

    // Retry until the core answers OKAY; count ERRORs on the way
    task automatic read_when_up(input bit [11:0] addr, output bit [31:0] data, output int errors_seen,
                                input bit now = 0);
        errors_seen = 0;
        for (int i = 0; i < 40; i++) begin
            xq.delete();
            xq.push_back(mk(0, addr, 0));
            ahb_run(now && i == 0);
            if (xq[0].done && !xq[0].resp) begin
                data = xq[0].rdata;
                return;
            end
            errors_seen++;
        end
        check(0, "core never answered after reset");
    endtask

    task automatic pulse_rst_n();
        rst_n_pin = 1'b0;
        #(RST_MIN);
        rst_n_pin = 1'b1;
    endtask

    // Asserted at any time, released just after an hclk rising edge (AHB-Lite)
    task automatic pulse_hresetn();
        hresetn_pin = 1'b0;
        #(HRST_MIN);
        release_hresetn();
    endtask

    // Count the hclk edges after hresetn rises until the master's first address phase is sampled
    bit watch_ap = 0;
    int ap_edges = 0;
    int first_ap_edge = -1;

    always @(posedge hclk) begin
        if (watch_ap) begin
            ap_edges++;
            if (m_hsel && m_htrans[1] && s_hreadyout) begin
                first_ap_edge = ap_edges;
                watch_ap      = 0;
            end
        end
    end

    // Design review C7: a read and a write whose address phase is sampled at the given hclk edge after hresetn
    // rises (1 = the first edge) are taken and answered: OKAY, the read returns the register, the write takes
    // effect. top = 1 runs it through the whole top (rtl/wve.v), top = 0 through the slave alone.
    task automatic early_access(input bit top, input int edge_no, input bit write_first);
        bit [31:0] v0, v1, got;
        string     where;

        where = top ? "top" : "slave";
        if (write_first) where = {where, ": write"};
        else             where = {where, ": read"};
        where = $sformatf("%s at hclk edge %0d after hresetn", where, edge_no);
        use_top = top;
        v0 = {16'd0, 16'($urandom_range(1, 16'hFFFE))};
        v1 = v0 ^ {16'd0, 16'($urandom_range(1, 16'hFFFF))};

        // A known value, read back before the reset
        ahb_write(A_AMP_STEP, v0);
        ahb_expect(A_AMP_STEP, v0, {where, ", AMP_STEP before hresetn"});

        // hresetn asserted inside a cycle, released just after a rising edge
        @(posedge hclk);
        #(real'($urandom_range(1, 18)));
        hresetn_pin = 1'b0;
        #(HRST_MIN);
        release_hresetn();
        ap_edges      = 0;
        first_ap_edge = -1;
        watch_ap      = 1;
        if (edge_no > 1) begin
            repeat (edge_no - 1) @(posedge hclk);
            #1;
        end

        // The two transfers back to back, the first one's address phase driven at once
        xq.delete();
        if (write_first) begin
            xq.push_back(mk(1, A_AMP_STEP, v1));
            xq.push_back(mk(0, A_AMP_STEP, 0));
        end else begin
            xq.push_back(mk(0, A_AMP_STEP, 0));
            xq.push_back(mk(1, A_AMP_STEP, v1));
        end
        ahb_run(1);
        check(first_ap_edge == edge_no,
              $sformatf("%s: address phase sampled at edge %0d", where, first_ap_edge));
        foreach (xq[k])
            check(xq[k].done && !xq[k].resp,
                  $sformatf("%s: transfer %0d (write %0d) done %0d with response %0d, expected OKAY", where, k,
                            xq[k].write, xq[k].done, xq[k].resp));
        if (write_first)
            check_eq(xq[1].rdata, v1, {where, ", read right after the write"});
        else
            check_eq(xq[0].rdata, v0, {where, ", read data"});
        ahb_read(A_AMP_STEP, got);
        check_eq(got, v1, {where, ", AMP_STEP written by the transfer"});

        // Leave the slave's register block as the model has it
        if (!top) begin
            ahb_write(A_AMP_STEP, cfg[3]);
            ahb_expect(A_AMP_STEP, cfg[3], {where, ", AMP_STEP restored"});
        end
        use_top = 1'b0;
    endtask

    // Reset injection beside a transfer
    real hit_delay;
    int  hit_cycle;

    task automatic rst_n_at();
        wait (m_htrans == 2'b10);
        @(posedge hclk);
        #(hit_delay);
        pulse_rst_n();
    endtask

    task automatic hresetn_at();
        wait (m_htrans == 2'b10);
        @(posedge hclk);
        repeat (hit_cycle) @(posedge hclk);
        #(real'($urandom_range(1, 18)));
        pulse_hresetn();
    endtask

    int took [string];
    int kept [string];

    initial begin
        bit [31:0] got;
        int        errs;

        cfg_reset();
        power_on();

        $display("[%0t] reset values", $time);
        if (bad_expect) cfg[1] = 32'h0008_202F;
        cfg_check("power-on");
        cfg_reset();

        // ERROR while the core is in reset
        $display("[%0t] ERROR while rst_n is low", $time);
        cfg_randomize();
        rst_n_pin = 1'b0;
        wait_hclk(3);
        xq.delete();
        xq.push_back(mk(0, A_LOOP, 0));
        xq.push_back(mk(1, A_LOOP, 32'h0005_0505));
        xq.push_back(mk(0, A_STATUS, 0, 3'd2, 2));
        xq.push_back(mk(1, A_CTRL, 0, 3'd0));
        ahb_run();
        foreach (xq[k])
            check(xq[k].done && xq[k].resp, $sformatf("transfer %0d gets ERROR with the core in reset", k));
        check(!req, "no request with the core in reset");
        #(RST_MIN);
        rst_n_pin = 1'b1;
        cfg_reset();
        read_when_up(A_LOOP, got, errs, 1);
        check_eq(got, LOOP_RESET, "LOOP after rst_n");
        $display("[%0t] first access after rst_n: %0d ERROR responses before OKAY", $time, errs);
        cfg_check("after rst_n");

        // Access in each of the first cycles after rst_n ends
        $display("[%0t] access in the first cycles after rst_n", $time);
        for (int k = 0; k < 8; k++) begin
            cfg_randomize();
            @(posedge hclk);
            #(($urandom_range(1, 19)) * 1.0);
            pulse_rst_n();
            cfg_reset();
            if (k > 0) wait_hclk(k);
            read_when_up(A_LOOP, got, errs, 1);
            check_eq(got, LOOP_RESET, $sformatf("LOOP read %0d cycles after rst_n", k));
            cfg_check($sformatf("registers after rst_n, access at %0d", k));
        end

        // rst_n alone, swept across a transfer
        $display("[%0t] rst_n during a transfer", $time);
        for (int step = 0; step < 60; step++) begin
            bit        write;
            bit [31:0] old_loop;
            write = step[0];
            cfg_randomize();
            old_loop = cfg[1];
            xq.delete();
            xq.push_back(mk(write, A_LOOP, 32'h000A_0A0A));
            hit_delay = step * 4.3 + 0.2;
            fork
                ahb_run();
                rst_n_at();
            join
            check(xq[0].done, "transfer ends during rst_n");
            if (!xq[0].resp && !write)
                check_eq(xq[0].rdata, old_loop, "OKAY read before rst_n returns the old value");
            took[xq[0].resp ? "rst_error" : "rst_okay"]++;
            cfg_reset();
            read_when_up(A_LOOP, got, errs);
            check_eq(got, LOOP_RESET, "LOOP at its reset value after rst_n");
            cfg_check($sformatf("rst_n sweep %0d", step));
            ahb_expect(A_LOG_STATE, 0, "log empty after rst_n");
        end

        // hresetn alone in each hclk cycle of a transfer
        $display("[%0t] hresetn during a transfer", $time);
        for (int k = 0; k < 16; k++) begin
            for (int kind = 0; kind < 4; kind++) begin
                for (int rep = 0; rep < ((k < 3) ? 12 : 3); rep++) begin
                    bit [31:0] newval;
                    bit [11:0] addr;
                    bit        write;
                    bit [2:0]  size;
                    int        skip;
                    bit [31:0] alt;
                    string     key;

                    cfg_randomize();
                    skip  = -1;
                    alt   = 0;
                    size  = 3'd2;
                    newval = $urandom;
                    case (kind)
                        0: begin addr = A_LOOP; write = 1; skip = 1; alt = masked(1, newval); end
                        1: begin addr = A_AMP_MAX; write = 0; end
                        2: begin addr = A_STATUS; write = 1; newval = 32'h3; end
                        default: begin addr = A_CTRL; write = 1; size = 3'd1; end
                    endcase

                    // Set LOGGED so that a STATUS write has something to clear
                    if (kind == 2) begin
                        wait_clk(1);
                        push_valid = 1'b1;
                        push_entry = $urandom;
                        wait_clk(1);
                        push_valid = 1'b0;
                        wait_clk(3);
                    end

                    xq.delete();
                    xq.push_back(mk(write, addr, newval, size));
                    hit_cycle = k;
                    fork
                        ahb_run();
                        hresetn_at();
                    join
                    check(xq[0].done || xq[0].aborted, "transfer ends or is cut by hresetn");

                    // First access in the first cycle after the hclk reset ends
                    wait (hrst_n);
                    xq.delete();
                    xq.push_back(mk(0, A_LOOP, 0));
                    ahb_run(1);
                    check(xq[0].done && !xq[0].resp, "first access after hresetn OKAY");
                    if (kind == 0)
                        check(xq[0].rdata == cfg[1] || xq[0].rdata == alt,
                              $sformatf("LOOP after hresetn in cycle %0d: %08h", k, xq[0].rdata));
                    else
                        check_eq(xq[0].rdata, cfg[1], $sformatf("LOOP after hresetn in cycle %0d", k));

                    key = $sformatf("k%02d_kind%0d", k, kind);
                    if (kind == 0) begin
                        if (xq[0].rdata == alt && alt != cfg[1]) took[key]++;
                        else kept[key]++;
                        if (xq[0].rdata == alt) cfg[1] = alt;
                        skip = -1;
                    end
                    if (kind == 2) begin
                        ahb_read(A_STATUS, got);
                        if (got == 0) took[key]++;
                        else kept[key]++;
                        check(got == 0 || got == 1, "STATUS after hresetn is old or cleared");
                        ahb_write(A_STATUS, 3);
                    end
                    cfg_check($sformatf("hresetn in cycle %0d kind %0d", k, kind));
                end
            end
        end

        // Transfers in the first and second hclk cycles after hresetn (design review C7)
        $display("[%0t] transfers at the first and second hclk edges after hresetn", $time);
        for (int top = 1; top >= 0; top--)
            for (int e = 1; e <= 2; e++)
                for (int wf = 0; wf < 2; wf++)
                    for (int rep = 0; rep < 3; rep++)
                        early_access(top[0], e, wf[0]);
        cfg_check("after the early transfers");

        // irq after hresetn follows the level again
        $display("[%0t] irq across hresetn", $time);
        ahb_write(A_CTRL, 32'h3);
        cfg[0] = 32'h3;
        wait_clk(1);
        push_valid = 1'b1;
        wait_clk(1);
        push_valid = 1'b0;
        wait_hclk(6);
        check(irq, "irq high before hresetn");
        pulse_hresetn();
        wait (hrst_n);
        wait_hclk(3);
        @(negedge hclk);
        check(irq, "irq high again 3 cycles after hresetn");

        // Summary of where the hclk reset lets a write through
        foreach (took[k]) $display("[%0t] %s: taken %0d", $time, k, took[k]);
        foreach (kept[k]) $display("[%0t] %s: not taken %0d", $time, k, kept[k]);

        finish_bench("regs_reset_tb");
    end

endmodule
