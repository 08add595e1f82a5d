// Register block bench harness

    localparam real CLK_HALF  = 4.6295;
    localparam real HCLK_HALF = 10.0;
    localparam int  TIMEOUT   = 200;

    // hresetn rises this long after an hclk rising edge (clock to output of the SoC's reset flop)
    localparam real HRST_RELEASE = 0.5;

    // Register offsets
    localparam bit [11:0] A_CTRL         = 12'h000;
    localparam bit [11:0] A_LOOP         = 12'h004;
    localparam bit [11:0] A_WEIGHTS      = 12'h008;
    localparam bit [11:0] A_AMP_STEP     = 12'h00C;
    localparam bit [11:0] A_AMP_MAX      = 12'h010;
    localparam bit [11:0] A_STATUS       = 12'h014;
    localparam bit [11:0] A_EQCOUNT      = 12'h018;
    localparam bit [11:0] A_LOG_STATE    = 12'h01C;
    localparam bit [11:0] A_LOG_POP      = 12'h020;
    localparam bit [11:0] A_LINES        = 12'h024;
    localparam bit [11:0] A_REGION_INDEX = 12'h028;
    localparam bit [11:0] A_REGION_DATA  = 12'h02C;
    localparam bit [11:0] A_LOG_WINDOW   = 12'h400;

    // Clocks with a random phase between them
    reg clk  = 1'b0;
    reg hclk = 1'b0;
    real clk_phase;

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        clk_phase = real'($urandom_range(0, 9258)) / 1000.0;
        $display("[%0t] seed %0d, clk phase %.3f ns", $time, seed, clk_phase);
        #(clk_phase);
        forever #(CLK_HALF) clk = ~clk;
    end

    initial forever #(HCLK_HALF) hclk = ~hclk;

    // Resets as the top builds them: rst_n through the core's reset synchronizer, hresetn straight from the
    // port (AHB-Lite asserts it asynchronously and releases it synchronously to hclk)
    reg  rst_n_pin   = 1'b1;
    reg  hresetn_pin = 1'b1;
    reg  scan_en     = 1'b0;
    reg  scan_mode   = 1'b0;
    wire rst_sync_n;
    wire hrst_n = hresetn_pin;

    wve_reset_sync u_clk_rst (
        .clk (clk), .rst_n_in (rst_n_pin), .scan_mode (scan_mode), .rst_n_out (rst_sync_n)
    );

    // AHB master side
    reg         m_hsel   = 1'b0;
    reg  [11:0] m_haddr  = 12'd0;
    reg  [1:0]  m_htrans = 2'd0;
    reg         m_hwrite = 1'b0;
    reg  [2:0]  m_hsize  = 3'd2;
    reg  [31:0] m_hwdata = 32'd0;
    wire [31:0] s_hrdata;
    wire        s_hreadyout;
    wire        s_hresp;
    wire        irq;

    // Bus: the master talks to the register block slave (u_ahb) or, with use_top = 1, to the whole top
    // (u_top, only in benches that define REGS_TOP), whose hresetn wiring is then the one of rtl/wve.v
    bit         use_top = 1'b0;
    wire [31:0] u_hrdata;
    wire        u_hreadyout;
    wire        u_hresp;

    // Core-side stimulus
    reg         eq_valid     = 1'b0;
    reg  [7:0]  eq_flags     = 8'd0;
    reg  [7:0]  line_release = 8'd0;
    reg         push_valid   = 1'b0;
    reg  [31:0] push_entry   = 32'd0;
    reg         lookup_valid = 1'b0;
    reg  [9:0]  lookup_region = 10'd0;

    // Crossing and internal nets
    wire        req, req_write, ack, irq_level;
    wire [9:0]  req_addr;
    wire [31:0] req_wdata, ack_rdata;
    wire        ctrl_enable;
    wire [7:0]  iter_period, verify_wait, set_step, reset_step, set_max, reset_max;
    wire [3:0]  iter_limit, set_weight, reset_weight;
    wire        log_logged, log_overflow, log_pop_valid, log_rd_valid, log_rd_done;
    wire [8:0]  log_unread, log_pop_count;
    wire [7:0]  log_read_index, log_rd_index;
    wire [31:0] log_rd_data;
    wire        region_valid, region_write, region_done;
    wire [9:0]  region_index;
    wire [15:0] region_wdata, region_rdata;
    wire        lookup_rvalid;
    wire [7:0]  lookup_set_start, lookup_reset_start;

    wve_ahb u_ahb (
        .hclk (hclk), .hrst_n (hrst_n), .rst_n (rst_n_pin),
        .scan_en (scan_en), .scan_mode (scan_mode),
        .ahb_hsel (m_hsel & ~use_top), .ahb_haddr (m_haddr), .ahb_htrans (m_htrans),
        .ahb_hwrite (m_hwrite), .ahb_hsize (m_hsize), .ahb_hwdata (m_hwdata),
        .ahb_hready (s_hreadyout), .ahb_hrdata (u_hrdata),
        .ahb_hreadyout (u_hreadyout), .ahb_hresp (u_hresp), .irq (irq),
        .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
        .ack (ack), .ack_rdata (ack_rdata), .irq_level (irq_level)
    );

    wve_regs #(.NUM_LANES (8)) u_regs (
        .clk (clk), .rst_n (rst_sync_n), .scan_en (scan_en),
        .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
        .ack (ack), .ack_rdata (ack_rdata), .irq_level (irq_level),
        .ctrl_enable (ctrl_enable), .iter_period (iter_period), .verify_wait (verify_wait),
        .iter_limit (iter_limit), .set_weight (set_weight), .reset_weight (reset_weight),
        .set_step (set_step), .reset_step (reset_step), .set_max (set_max), .reset_max (reset_max),
        .eq_valid (eq_valid), .eq_flags (eq_flags), .line_release (line_release),
        .log_logged (log_logged), .log_overflow (log_overflow), .log_unread (log_unread),
        .log_read_index (log_read_index), .log_pop_valid (log_pop_valid),
        .log_pop_count (log_pop_count), .log_rd_valid (log_rd_valid),
        .log_rd_index (log_rd_index), .log_rd_done (log_rd_done), .log_rd_data (log_rd_data),
        .region_valid (region_valid), .region_write (region_write),
        .region_index (region_index), .region_wdata (region_wdata),
        .region_done (region_done), .region_rdata (region_rdata)
    );

    wve_fail_log u_log (
        .clk (clk), .rst_n (rst_sync_n), .scan_en (scan_en),
        .push_valid (push_valid), .push_entry (push_entry),
        .logged (log_logged), .overflow (log_overflow),
        .unread (log_unread), .read_index (log_read_index),
        .pop_valid (log_pop_valid), .pop_count (log_pop_count),
        .rd_valid (log_rd_valid), .rd_index (log_rd_index),
        .rd_done (log_rd_done), .rd_data (log_rd_data)
    );

    wve_region u_region (
        .clk (clk), .rst_n (rst_sync_n), .scan_en (scan_en),
        .lookup_valid (lookup_valid), .lookup_region (lookup_region),
        .lookup_rvalid (lookup_rvalid), .lookup_set_start (lookup_set_start),
        .lookup_reset_start (lookup_reset_start),
        .reg_valid (region_valid), .reg_write (region_write), .reg_index (region_index),
        .reg_wdata (region_wdata), .reg_done (region_done), .reg_rdata (region_rdata)
    );

`ifdef REGS_TOP
    // The whole top with idle bridge and array ports, for the hresetn wiring of rtl/wve.v
    wire [31:0] t_hrdata;
    wire        t_hreadyout;
    wire        t_hresp;
    wire        t_irq;

    wve #(.NUM_LANES (2)) u_top (
        .clk (clk), .rst_n (rst_n_pin), .hclk (hclk), .hresetn (hresetn_pin),
        .br_wr_valid (1'b0), .br_wr_ready (), .br_wr_last (1'b0), .br_wr_addr (16'd0),
        .br_wr_data (256'd0),
        .br_rd_valid (1'b0), .br_rd_ready (), .br_rd_addr (16'd0), .br_rsp_valid (),
        .br_rsp_last (), .br_rsp_data (),
        .arr_cmd_valid (), .arr_cmd (), .arr_bank (), .arr_row (), .arr_beat (),
        .arr_set_amp (), .arr_reset_amp (), .arr_cancel (), .arr_cancel_bank (),
        .arr_bank_busy (16'd0), .arr_rvalid (1'b0),
        .arr_wdata (), .arr_wen (), .arr_rdata (264'd0),
        .ahb_hsel (m_hsel & use_top), .ahb_haddr (m_haddr), .ahb_htrans (m_htrans),
        .ahb_hwrite (m_hwrite), .ahb_hsize (m_hsize), .ahb_hwdata (m_hwdata),
        .ahb_hready (s_hreadyout), .ahb_hrdata (t_hrdata),
        .ahb_hreadyout (t_hreadyout), .ahb_hresp (t_hresp),
        .irq (t_irq),
        .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (32'd0), .scan_out ()
    );

    assign s_hrdata    = use_top ? t_hrdata : u_hrdata;
    assign s_hreadyout = use_top ? t_hreadyout : u_hreadyout;
    assign s_hresp     = use_top ? t_hresp : u_hresp;
`else
    assign s_hrdata    = u_hrdata;
    assign s_hreadyout = u_hreadyout;
    assign s_hresp     = u_hresp;
`endif

    // Check bookkeeping
    int  checks = 0;
    int  errors = 0;
    bit  bad_expect = 0;

    initial bad_expect = $test$plusargs("bad_expect");

    // Watchdog on simulated time
    real sim_limit_us = 5000.0;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if ($test$plusargs("trace")) begin
            $dumpfile("trace.vcd");
            $dumpvars(0);
        end
        #(sim_limit_us * 1000.0);
        check(0, "simulation time limit reached");
        finish_bench("watchdog");
    end

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("[%0t] FAIL %s", $time, what);
        end
    endtask

    task automatic check_eq(input logic [31:0] got, input logic [31:0] want, input string what);
        check(got === want, $sformatf("%s: got %08h, expected %08h", what, got, want));
    endtask

    task automatic finish_bench(input string name);
        $display("[%0t] %s: %0d checks, %0d errors", $time, name, checks, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (errors != 0)
            $fatal(1, "%s failed", name);
        $finish;
    endtask

    // AHB transfer list
    typedef struct {
        bit        write;
        bit [11:0] addr;
        bit [2:0]  size;
        bit [31:0] wdata;
        int        gap;
        bit [31:0] rdata;
        bit        resp;
        bit        done;
        bit        aborted;
        int        cycles;
        int        ack_cycle;
        int        end_cycle;
    } xfer_t;

    xfer_t xq[$];
    int    hcycle = 0;
    int    ack_seen_cycle = -1;

    always @(posedge hclk) begin
        hcycle <= hcycle + 1;
        if (u_ahb.take_ack)
            ack_seen_cycle <= hcycle;
    end

    function automatic xfer_t mk(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                 input bit [2:0] size = 3'd2, input int gap = 0);
        xfer_t t;
        t.write = write; t.addr = addr; t.wdata = wdata; t.size = size; t.gap = gap;
        t.rdata = 0; t.resp = 0; t.done = 0; t.aborted = 0; t.cycles = 0;
        t.ack_cycle = -1; t.end_cycle = -1;
        return t;
    endfunction

    // Run xq back to back (pipelined); a gap puts idle cycles before a transfer.
    // The master samples in the middle of a cycle and drives 1 ns after the rising edge, so that
    // no stimulus races the clock. With now = 1 the first address phase is driven at once.
    task automatic ahb_run(input bit now = 0);
        int ap = -1;
        int dp = -1;
        int nxt = 0;
        int idle = 0;
        int guard = 0;
        bit first = 1;
        bit hready;
        bit [31:0] rdata;
        bit resp;
        while (1) begin
            if (!(first && now)) @(negedge hclk);
            hready = s_hreadyout;
            rdata  = s_hrdata;
            resp   = s_hresp;
            if (!(first && now)) begin
                @(posedge hclk);
                #1;
            end
            first = 0;
            if (!hrst_n) begin
                if (ap >= 0) xq[ap].aborted = 1;
                if (dp >= 0) xq[dp].aborted = 1;
                for (int i = nxt; i < xq.size(); i++) xq[i].aborted = 1;
                m_htrans = 2'b00;
                m_hsel   = 1'b0;
                return;
            end
            if (dp >= 0) xq[dp].cycles++;
            if (hready) begin
                if (dp >= 0) begin
                    xq[dp].rdata     = rdata;
                    xq[dp].resp      = resp;
                    xq[dp].done      = 1;
                    xq[dp].end_cycle = hcycle - 1;
                    xq[dp].ack_cycle = ack_seen_cycle;
                end
                dp = ap;
                ap = -1;
                if (dp >= 0) m_hwdata = xq[dp].write ? xq[dp].wdata : 32'hDEAD_BEEF;
                if (nxt < xq.size() && idle >= xq[nxt].gap) begin
                    ap = nxt;
                    nxt++;
                    idle = 0;
                    m_hsel   = 1'b1;
                    m_htrans = 2'b10;
                    m_haddr  = xq[ap].addr;
                    m_hwrite = xq[ap].write;
                    m_hsize  = xq[ap].size;
                end else begin
                    idle++;
                    m_hsel   = 1'b0;
                    m_htrans = 2'b00;
                    m_haddr  = 12'($urandom);
                    m_hwrite = 1'($urandom);
                end
                guard = 0;
                if (ap < 0 && dp < 0 && nxt >= xq.size()) return;
            end else begin
                guard++;
                if (guard > TIMEOUT) begin
                    check(0, $sformatf("AHB transfer to %03h hangs", dp >= 0 ? xq[dp].addr : 12'h0));
                    finish_bench("timeout");
                end
            end
        end
    endtask

    task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, input bit exp_resp = 0);
        xq.delete();
        xq.push_back(mk(1, addr, data));
        ahb_run();
        check(xq[0].done && xq[0].resp == exp_resp,
              $sformatf("write %03h response %0d, expected %0d", addr, xq[0].resp, exp_resp));
    endtask

    task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data, input bit exp_resp = 0);
        xq.delete();
        xq.push_back(mk(0, addr, 0));
        ahb_run();
        check(xq[0].done && xq[0].resp == exp_resp,
              $sformatf("read %03h response %0d, expected %0d", addr, xq[0].resp, exp_resp));
        data = xq[0].rdata;
    endtask

    task automatic ahb_expect(input bit [11:0] addr, input bit [31:0] want, input string what);
        bit [31:0] got;
        ahb_read(addr, got);
        check_eq(got, want, what);
    endtask

    // AHB protocol monitor
    bit mon_err1 = 0;

    always @(posedge hclk) begin
        if (!hrst_n) begin
            mon_err1 <= 1'b0;
        end else begin
            if (mon_err1)
                check(s_hresp && s_hreadyout, "second ERROR cycle has hresp and hreadyout high");
            if (s_hresp && s_hreadyout && !mon_err1)
                check(0, "ERROR completes without its first cycle");
            mon_err1 <= s_hresp && !s_hreadyout;
        end
    end

    // Output held idle in hclk reset; sampled just after the falling edge, since hresetn resets the slave's
    // flops directly and may fall at that very edge
    always @(negedge hclk) begin
        #0.1;
        if (!hrst_n)
            check(u_hreadyout === 1'b1 && u_hresp === 1'b0 && req === 1'b0 && irq === 1'b0,
                  "slave idle in hclk reset");
`ifdef REGS_TOP
        if (!hresetn_pin)
            check(t_hreadyout === 1'b1 && t_hresp === 1'b0 && u_top.u_ahb.req === 1'b0 && t_irq === 1'b0,
                  "top slave idle in hclk reset");
`endif
    end

    // Four-phase rules
    bit        mon_req_q = 0;
    bit [42:0] mon_hold;

    always @(posedge hclk) begin
        if (hrst_n) begin
            if (req && !mon_req_q)
                check(!u_ahb.ack_sync, "req rises only while the synchronized ack is low");
            if (req && mon_req_q)
                check({req_write, req_addr, req_wdata} === mon_hold, "held request stable while req is high");
        end
        mon_req_q <= req;
        mon_hold  <= {req_write, req_addr, req_wdata};
    end

    bit        mon_ack_q = 0;
    bit [31:0] mon_rdata;

    always @(posedge clk) begin
        if (rst_sync_n && mon_ack_q)
            check(ack_rdata === mon_rdata, "read data holding register stable while ack is high");
        mon_ack_q <= ack;
        mon_rdata <= ack_rdata;
    end

    // Fail log model, checked every clk cycle
    int        lm_unread = 0;
    int        lm_index  = 0;
    int        lm_write  = 0;
    bit [31:0] lm_mem [256];
    bit        lm_known [256];
    bit        lm_logged_q = 0;
    bit        lm_ovf_q = 0;
    int        lm_pushes = 0;
    int        lm_dropped = 0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lm_unread   = 0;
            lm_index    = 0;
            lm_write    = 0;
            lm_logged_q = 0;
            lm_ovf_q    = 0;
        end else begin
            int step;
            check(log_unread == 9'(lm_unread) && log_read_index == 8'(lm_index),
                  $sformatf("log state %0d/%0d, model %0d/%0d", log_unread, log_read_index, lm_unread, lm_index));
            check(log_logged == lm_logged_q && log_overflow == lm_ovf_q, "log logged and overflow pulses");
            lm_logged_q = push_valid && lm_unread < 256;
            lm_ovf_q    = push_valid && lm_unread == 256;
            step = 0;
            if (log_pop_valid)
                step = (int'(log_pop_count) > lm_unread) ? lm_unread : int'(log_pop_count);
            if (lm_logged_q) begin
                lm_mem[lm_write]   = push_entry;
                lm_known[lm_write] = 1;
                lm_write = (lm_write + 1) % 256;
                lm_pushes++;
            end
            if (lm_ovf_q) lm_dropped++;
            lm_unread = lm_unread + (lm_logged_q ? 1 : 0) - step;
            lm_index  = (lm_index + step) % 256;
        end
    end

    // Region table model and lookup monitor (data exactly 3 cycles after the request)
    bit [15:0] rt_mem [1024];
    bit        rt_known [1024];
    bit        rt_busy [1024];
    bit [10:0] lk_pipe [3];
    int        lk_checked = 0;

    initial for (int i = 0; i < 3; i++) lk_pipe[i] = 0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            for (int i = 0; i < 3; i++) lk_pipe[i] = 0;
        end else begin
            bit [9:0] r;
            r = lk_pipe[2][9:0];
            check(lookup_rvalid == lk_pipe[2][10], "lookup_rvalid exactly 3 cycles after lookup_valid");
            if (lk_pipe[2][10] && rt_known[r] && !rt_busy[r]) begin
                lk_checked++;
                check_eq({16'd0, lookup_reset_start, lookup_set_start}, {16'd0, rt_mem[r]},
                         $sformatf("lookup of region %0d", r));
            end
            lk_pipe[2] = lk_pipe[1];
            lk_pipe[1] = lk_pipe[0];
            lk_pipe[0] = {lookup_valid, lookup_region};
        end
    end

    // Equal-cost and release counters model
    longint eq_model = 0;
    longint lines_model = 0;

    always @(posedge clk) begin
        if (rst_sync_n) begin
            if (eq_valid) eq_model += $countones(eq_flags);
            lines_model += $countones(line_release);
        end else begin
            eq_model    = 0;
            lines_model = 0;
        end
    end

    // Reset helpers
    task automatic wait_clk(input int n);
        repeat (n) @(posedge clk);
        #1;
    endtask

    task automatic wait_hclk(input int n);
        repeat (n) @(posedge hclk);
    endtask

    // hresetn is released synchronously to hclk, as AHB-Lite requires: just after a rising edge
    task automatic release_hresetn();
        @(posedge hclk);
        #(HRST_RELEASE);
        hresetn_pin = 1'b1;
    endtask

    // Start the resets high so that their first fall is an edge
    task automatic power_on();
        rst_n_pin   = 1'b1;
        hresetn_pin = 1'b1;
        #1;
        rst_n_pin   = 1'b0;
        hresetn_pin = 1'b0;
        #200;
        rst_n_pin   = 1'b1;
        #37;
        release_hresetn();
        wait (hrst_n && rst_sync_n);
        wait_hclk(4);
        for (int i = 0; i < 1024; i++) begin
            rt_known[i] = 0;
            rt_busy[i]  = 0;
        end
        for (int i = 0; i < 256; i++) lm_known[i] = 0;
    endtask
