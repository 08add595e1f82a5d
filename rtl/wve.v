// Write-verify engine top level

module wve #(
    parameter NUM_LANES   = 8,
    parameter SCAN_CHAINS = 32
) (
    // clocks and resets
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hclk,
    input  wire                   hresetn,

    // bridge write
    input  wire                   br_wr_valid,
    output wire                   br_wr_ready,
    input  wire                   br_wr_last,
    input  wire [15:0]            br_wr_addr,
    input  wire [255:0]           br_wr_data,

    // bridge read
    input  wire                   br_rd_valid,
    output wire                   br_rd_ready,
    input  wire [15:0]            br_rd_addr,
    output wire                   br_rsp_valid,
    output wire                   br_rsp_last,
    output wire [255:0]           br_rsp_data,

    // array command
    output wire                   arr_cmd_valid,
    output wire [1:0]             arr_cmd,
    output wire [3:0]             arr_bank,
    output wire [11:0]            arr_row,
    output wire                   arr_beat,
    output wire [7:0]             arr_set_amp,
    output wire [7:0]             arr_reset_amp,
    output wire                   arr_cancel,
    output wire [3:0]             arr_cancel_bank,

    // array status
    input  wire [15:0]            arr_bank_busy,
    input  wire                   arr_rvalid,

    // array data
    output wire [263:0]           arr_wdata,
    output wire [263:0]           arr_wen,
    input  wire [263:0]           arr_rdata,

    // AHB-Lite slave
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,

    // interrupt
    output wire                   irq,

    // scan
    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam LN = NUM_LANES;

    // Pulse time of the array in cycles; a running pulse is cancelled only within it
    localparam PULSE_TIME = 30;

    integer n;

    // Core reset synchronizer. hresetn needs none: AHB-Lite asserts it asynchronously and releases it
    // synchronously to hclk, so it resets the hclk registers of the slave directly (timed against hclk).
    wire core_rst_n;

    wve_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    assign scan_out = {SCAN_CHAINS{1'b0}};

    // Register interface
    wire        req, req_write, ack, irq_level;
    wire [9:0]  req_addr;
    wire [31:0] req_wdata, ack_rdata;

    wire        ctrl_enable;
    wire [7:0]  iter_period, verify_wait;
    wire [3:0]  iter_limit, set_weight, reset_weight;
    wire [7:0]  set_step, reset_step, set_max, reset_max;

    wire        log_logged, log_overflow, log_pop_valid, log_rd_valid, log_rd_done;
    wire [8:0]  log_unread, log_pop_count;
    wire [7:0]  log_read_index, log_rd_index;
    wire [31:0] log_rd_data;

    wire        region_valid, region_write, region_done;
    wire [9:0]  region_index;
    wire [15:0] region_wdata, region_rdata;

    wire        eq_valid;
    wire [7:0]  eq_flags;
    wire [LN-1:0] lane_release;

    wve_ahb u_ahb (
        .hclk          (hclk),
        .hrst_n        (hresetn),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .req           (req),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .irq_level     (irq_level)
    );

    wve_regs #(.NUM_LANES(LN)) u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .req            (req),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .irq_level      (irq_level),
        .ctrl_enable    (ctrl_enable),
        .iter_period    (iter_period),
        .verify_wait    (verify_wait),
        .iter_limit     (iter_limit),
        .set_weight     (set_weight),
        .reset_weight   (reset_weight),
        .set_step       (set_step),
        .reset_step     (reset_step),
        .set_max        (set_max),
        .reset_max      (reset_max),
        .eq_valid       (eq_valid),
        .eq_flags       (eq_flags),
        .line_release   (lane_release),
        .log_logged     (log_logged),
        .log_overflow   (log_overflow),
        .log_unread     (log_unread),
        .log_read_index (log_read_index),
        .log_pop_valid  (log_pop_valid),
        .log_pop_count  (log_pop_count),
        .log_rd_valid   (log_rd_valid),
        .log_rd_index   (log_rd_index),
        .log_rd_done    (log_rd_done),
        .log_rd_data    (log_rd_data),
        .region_valid   (region_valid),
        .region_write   (region_write),
        .region_index   (region_index),
        .region_wdata   (region_wdata),
        .region_done    (region_done),
        .region_rdata   (region_rdata)
    );

    // Fail log
    wire [LN-1:0]    log_req;
    wire [LN*32-1:0] log_entry;
    reg  [LN-1:0]    log_ack;
    reg  [31:0]      log_push_entry;

    always @(*) begin
        log_ack        = {LN{1'b0}};
        log_push_entry = 32'd0;
        for (n = LN - 1; n >= 0; n = n - 1) begin
            if (log_req[n]) begin
                log_ack        = {LN{1'b0}};
                log_ack[n]     = 1'b1;
                log_push_entry = log_entry[32*n +: 32];
            end
        end
    end

    wve_fail_log u_fail_log (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push_valid (|log_req),
        .push_entry (log_push_entry),
        .logged     (log_logged),
        .overflow   (log_overflow),
        .unread     (log_unread),
        .read_index (log_read_index),
        .pop_valid  (log_pop_valid),
        .pop_count  (log_pop_count),
        .rd_valid   (log_rd_valid),
        .rd_index   (log_rd_index),
        .rd_done    (log_rd_done),
        .rd_data    (log_rd_data)
    );

    // Entry table
    wire        wr_lookup_valid, wr_hit, wr_hit_open, wr_hit_wait, wr_free_valid, wr_claim_ok;
    wire [15:0] wr_lookup_addr;
    wire [5:0]  wr_hit_index, wr_free_index;
    wire        wr_claim, wr_alloc, wr_fill_done;
    wire [5:0]  wr_claim_index, wr_alloc_index, wr_fill_index;
    wire [15:0] wr_alloc_addr;
    wire        rd_lookup_valid, rd_hit, fwd_done;
    wire [15:0] rd_lookup_addr;
    wire [5:0]  rd_hit_index, fwd_done_index;
    wire [63:0] filling;
    wire        pr_valid, pr_grant;
    wire [5:0]  pr_index;
    wire [15:0] pr_addr;
    wire        pick_valid;
    wire [5:0]  pick_index;
    wire [15:0] pick_addr, pick_flips;
    wire        pick_take;
    wire        ret_host, ret_pre, ret_beat;
    wire [5:0]  ret_pre_index;
    wire [LN-1:0] ret_vfy;
    wire [263:0] rdata;
    reg  [3:0]  load_lane;
    wire        load_go;

    wire        stg_full, stg_no_pulse;
    wire [527:0] stg_target, stg_mask;
    wire [5:0]  stg_entry;
    wire [15:0] stg_addr;

    reg  [7:0]  pre_flips;

    always @(*)
        for (n = 0; n < 8; n = n + 1)
            pre_flips[n] = rdata[33*n + 32];

    wve_entry_table #(.NUM_LANES(LN)) u_entries (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .wr_lookup_valid      (wr_lookup_valid),
        .wr_lookup_addr       (wr_lookup_addr),
        .wr_hit               (wr_hit),
        .wr_hit_index         (wr_hit_index),
        .wr_hit_open          (wr_hit_open),
        .wr_hit_wait          (wr_hit_wait),
        .wr_free_valid        (wr_free_valid),
        .wr_free_index        (wr_free_index),
        .wr_claim             (wr_claim),
        .wr_claim_index       (wr_claim_index),
        .wr_claim_ok          (wr_claim_ok),
        .wr_alloc             (wr_alloc),
        .wr_alloc_index       (wr_alloc_index),
        .wr_alloc_addr        (wr_alloc_addr),
        .wr_fill_done         (wr_fill_done),
        .wr_fill_index        (wr_fill_index),
        .rd_lookup_valid      (rd_lookup_valid),
        .rd_lookup_addr       (rd_lookup_addr),
        .rd_hit               (rd_hit),
        .rd_hit_index         (rd_hit_index),
        .fwd_done             (fwd_done),
        .fwd_done_index       (fwd_done_index),
        .filling              (filling),
        .pr_valid             (pr_valid),
        .pr_index             (pr_index),
        .pr_addr              (pr_addr),
        .pr_grant             (pr_grant),
        .pr_ret_valid         (ret_pre),
        .pr_ret_index         (ret_pre_index),
        .pr_ret_beat          (ret_beat),
        .pr_ret_flips         (pre_flips),
        .pick_valid           (pick_valid),
        .pick_index           (pick_index),
        .pick_addr            (pick_addr),
        .pick_flips           (pick_flips),
        .pick_take            (pick_take),
        .lane_load            (load_go),
        .lane_load_entry      (stg_entry),
        .lane_load_lane       (load_lane),
        .lane_release         (lane_release)
    );

    // Bridge write port
    wire         rd_block;
    wire         hw_req, hw_grant;
    wire [7:0]   hw_addr;
    wire [255:0] hw_data;

    wve_host_wr u_host_wr (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .enable        (ctrl_enable),
        .br_wr_valid   (br_wr_valid),
        .br_wr_last    (br_wr_last),
        .br_wr_addr    (br_wr_addr),
        .br_wr_data    (br_wr_data),
        .br_wr_ready   (br_wr_ready),
        .lookup_valid  (wr_lookup_valid),
        .lookup_addr   (wr_lookup_addr),
        .et_hit        (wr_hit),
        .et_hit_index  (wr_hit_index),
        .et_hit_open   (wr_hit_open),
        .et_hit_wait   (wr_hit_wait),
        .et_free_valid (wr_free_valid),
        .et_free_index (wr_free_index),
        .et_claim_ok   (wr_claim_ok),
        .claim         (wr_claim),
        .claim_index   (wr_claim_index),
        .alloc         (wr_alloc),
        .alloc_index   (wr_alloc_index),
        .alloc_addr    (wr_alloc_addr),
        .fill_done     (wr_fill_done),
        .fill_index    (wr_fill_index),
        .rd_block      (rd_block),
        .lb_req        (hw_req),
        .lb_addr       (hw_addr),
        .lb_data       (hw_data),
        .lb_grant      (hw_grant)
    );

    // Bridge read port
    wire         starve;
    wire         fr_req, fr_grant;
    wire [7:0]   fr_addr;
    wire         lb_rsp_valid;
    wire [255:0] lb_rsp_data;
    wire [3:0]   lb_rsp_tag;
    wire         hr_req, hr_grant;
    wire [3:0]   hr_bank;
    wire [11:0]  hr_row;
    wire [15:0]  pend_banks;

    wve_host_rd u_host_rd (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .enable         (ctrl_enable),
        .br_rd_valid    (br_rd_valid),
        .br_rd_addr     (br_rd_addr),
        .br_rd_ready    (br_rd_ready),
        .br_rsp_valid   (br_rsp_valid),
        .br_rsp_last    (br_rsp_last),
        .br_rsp_data    (br_rsp_data),
        .rd_block       (rd_block),
        .starve         (starve),
        .lookup_valid   (rd_lookup_valid),
        .lookup_addr    (rd_lookup_addr),
        .et_hit         (rd_hit),
        .et_hit_index   (rd_hit_index),
        .filling        (filling),
        .fwd_done       (fwd_done),
        .fwd_done_index (fwd_done_index),
        .lb_req         (fr_req),
        .lb_addr        (fr_addr),
        .lb_grant       (fr_grant),
        .lb_rsp_valid   (lb_rsp_valid & (lb_rsp_tag[1:0] == 2'b01)),
        .lb_rsp_data    (lb_rsp_data),
        .hr_req         (hr_req),
        .hr_bank        (hr_bank),
        .hr_row         (hr_row),
        .hr_grant       (hr_grant),
        .pend_banks     (pend_banks),
        .ret_valid      (ret_host),
        .ret_beat       (ret_beat),
        .ret_rdata      (rdata)
    );

    // Encoder feed: new and old halves of each beat, in beat order
    wire        enc_room;
    reg         enc_busy;
    reg  [2:0]  enc_step;
    reg  [5:0]  enc_entry;
    reg  [15:0] enc_addr;
    reg  [15:0] enc_flips;
    wire        er_req = enc_busy & ~enc_step[2];
    wire        er_grant;
    wire [7:0]  er_addr = {enc_entry, enc_step[0], enc_step[1]};

    wire enc_rsp   = lb_rsp_valid & (lb_rsp_tag[1:0] == 2'b10);
    wire enc_new   = enc_rsp & ~lb_rsp_tag[2];
    wire enc_old   = enc_rsp & lb_rsp_tag[2];
    wire enc_final = enc_old & lb_rsp_tag[3];

    assign pick_take = ~enc_busy & pick_valid & enc_room;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enc_busy <= 1'b0;
            enc_step <= 3'd0;
        end else begin
            if (pick_take) begin
                enc_busy <= 1'b1;
                enc_step <= 3'd0;
            end else begin
                if (er_grant)
                    enc_step <= enc_step + 3'd1;
                if (enc_final)
                    enc_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pick_take) begin
            enc_entry <= pick_index;
            enc_addr  <= pick_addr;
            enc_flips <= pick_flips;
        end
    end

    // Line buffer port 0: pre-read data, host writes, forward reads, encoder reads
    wire         pre_write = ret_pre;
    reg  [255:0] pre_data;

    always @(*)
        for (n = 0; n < 8; n = n + 1)
            pre_data[32*n +: 32] = rdata[33*n +: 32];

    assign hw_grant = hw_req & ~pre_write;
    assign fr_grant = fr_req & ~pre_write & ~hw_req;
    assign er_grant = er_req & ~pre_write & ~hw_req & ~fr_req;

    wire         lb_valid = pre_write | hw_req | fr_req | er_req;
    wire         lb_write = pre_write | hw_req;
    wire [7:0]   lb_addr  = pre_write ? {ret_pre_index, 1'b1, ret_beat} :
                            hw_req    ? hw_addr :
                            fr_req    ? fr_addr : er_addr;
    wire [255:0] lb_wdata = pre_write ? pre_data : hw_data;
    wire [3:0]   lb_tag   = fr_req ? 4'b0001 : {er_addr[0], er_addr[1], 2'b10};

    wve_lbuf #(.TAG_WIDTH(4)) u_lbuf (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req_valid   (lb_valid),
        .req_write   (lb_write),
        .req_addr    (lb_addr),
        .req_word_en (8'hFF),
        .req_wdata   (lb_wdata),
        .req_tag     (lb_tag),
        .rsp_valid   (lb_rsp_valid),
        .rsp_data    (lb_rsp_data),
        .rsp_tag     (lb_rsp_tag)
    );

    // Encoder and staging register
    wire stg_load;

    wve_encoder u_encoder (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ws           (set_weight),
        .wr           (reset_weight),
        .in_new_valid (enc_new),
        .in_new       (lb_rsp_data),
        .in_old_valid (enc_old),
        .in_old       (lb_rsp_data),
        .in_old_flip  (lb_rsp_tag[3] ? enc_flips[15:8] : enc_flips[7:0]),
        .in_beat      (lb_rsp_tag[3]),
        .in_entry     (enc_entry),
        .in_addr      (enc_addr),
        .in_ready     (),
        .room         (enc_room),
        .eq_valid     (eq_valid),
        .eq_flags     (eq_flags),
        .stg_full     (stg_full),
        .stg_no_pulse (stg_no_pulse),
        .stg_target   (stg_target),
        .stg_mask     (stg_mask),
        .stg_entry    (stg_entry),
        .stg_addr     (stg_addr),
        .stg_load     (stg_load)
    );

    // Region start amplitudes of the staged line
    reg        amp_valid;
    reg        amp_wait;
    reg  [7:0] amp_set;
    reg  [7:0] amp_reset;
    wire       region_lookup = stg_full & ~amp_valid & ~amp_wait;
    wire       region_rvalid;
    wire [7:0] region_set, region_reset;

    wve_region u_region (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .lookup_valid       (region_lookup),
        .lookup_region      (stg_addr[15:6]),
        .lookup_rvalid      (region_rvalid),
        .lookup_set_start   (region_set),
        .lookup_reset_start (region_reset),
        .reg_valid          (region_valid),
        .reg_write          (region_write),
        .reg_index          (region_index),
        .reg_wdata          (region_wdata),
        .reg_done           (region_done),
        .reg_rdata          (region_rdata)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            amp_valid <= 1'b0;
            amp_wait  <= 1'b0;
        end else begin
            if (region_lookup)
                amp_wait <= 1'b1;
            if (region_rvalid) begin
                amp_wait  <= 1'b0;
                amp_valid <= 1'b1;
            end
            if (stg_load)
                amp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (region_rvalid) begin
            amp_set   <= region_set;
            amp_reset <= region_reset;
        end
    end

    // Lane load: the lowest free lane, chosen a cycle ahead
    wire [LN-1:0] lane_idle;
    reg  [LN-1:0] next_free;
    reg  [LN-1:0] next_free_d;
    wire [LN-1:0] lane_load = load_go ? next_free : {LN{1'b0}};

    assign load_go  = stg_full & amp_valid & (|next_free);
    assign stg_load = load_go;

    always @(*) begin
        next_free_d = {LN{1'b0}};
        for (n = LN - 1; n >= 0; n = n - 1)
            if (lane_idle[n] & ~lane_load[n]) begin
                next_free_d    = {LN{1'b0}};
                next_free_d[n] = 1'b1;
            end
        load_lane = 4'd0;
        for (n = 0; n < LN; n = n + 1)
            if (next_free[n])
                load_lane = load_lane | n[3:0];
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            next_free <= {LN{1'b0}};
        else
            next_free <= next_free_d;
    end

    // Scheduler
    wire [LN-1:0]    lane_preq, lane_vreq, lane_replay, lane_run_ok;
    wire [LN-1:0]    lane_pgrant, lane_vgrant, lane_cancel;
    wire [LN*4-1:0]  lane_bank;
    wire [LN*12-1:0] lane_row;
    wire [LN*8-1:0]  lane_set_amp, lane_reset_amp;
    wire [LN-1:0]    sel_lane;
    wire             sel_beat;

    wve_sched #(.NUM_LANES(LN)) u_sched (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .arr_bank_busy   (arr_bank_busy),
        .arr_rvalid      (arr_rvalid),
        .arr_cmd_valid   (arr_cmd_valid),
        .arr_cmd         (arr_cmd),
        .arr_bank        (arr_bank),
        .arr_row         (arr_row),
        .arr_beat        (arr_beat),
        .arr_set_amp     (arr_set_amp),
        .arr_reset_amp   (arr_reset_amp),
        .arr_cancel      (arr_cancel),
        .arr_cancel_bank (arr_cancel_bank),
        .sel_lane        (sel_lane),
        .sel_beat        (sel_beat),
        .rd_reg_valid    (rd_lookup_valid),
        .rd_reg_bank     (rd_lookup_addr[3:0]),
        .rd_miss         (~rd_hit),
        .hr_req          (hr_req),
        .hr_bank         (hr_bank),
        .hr_row          (hr_row),
        .hr_grant        (hr_grant),
        .pend_banks      (pend_banks),
        .starve          (starve),
        .pr_valid        (pr_valid),
        .pr_index        (pr_index),
        .pr_addr         (pr_addr),
        .pr_grant        (pr_grant),
        .lane_preq       (lane_preq),
        .lane_lreq       (lane_load & {LN{~stg_no_pulse}}),
        .load_bank       (stg_addr[3:0]),
        .lane_vreq       (lane_vreq),
        .lane_bank       (lane_bank),
        .lane_row        (lane_row),
        .lane_set_amp    (lane_set_amp),
        .lane_reset_amp  (lane_reset_amp),
        .lane_replay     (lane_replay),
        .lane_run_ok     (lane_run_ok),
        .lane_pgrant     (lane_pgrant),
        .lane_vgrant     (lane_vgrant),
        .lane_cancel     (lane_cancel),
        .ret_host        (ret_host),
        .ret_pre         (ret_pre),
        .ret_pre_index   (ret_pre_index),
        .ret_vfy         (ret_vfy),
        .ret_beat        (ret_beat)
    );

    // Lanes
    wire [LN*528-1:0] lane_target, lane_mask;

    genvar l;
    generate
        for (l = 0; l < LN; l = l + 1) begin : g_lane
            wire        check_valid, mask_empty, count_valid;
            wire [11:0] fail_count;

            wve_lane u_lane (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .scan_en     (scan_en),
                .load        (lane_load[l]),
                .ld_target   (stg_target),
                .ld_mask     (stg_mask),
                .vfy_valid   (ret_vfy[l]),
                .vfy_beat    (ret_beat),
                .vfy_rdata   (rdata),
                .target      (lane_target[528*l +: 528]),
                .mask        (lane_mask[528*l +: 528]),
                .check_valid (check_valid),
                .mask_empty  (mask_empty),
                .count_valid (count_valid),
                .fail_count  (fail_count)
            );

            wve_lane_ctrl #(.PULSE_TIME(PULSE_TIME)) u_ctrl (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .iter_period    (iter_period),
                .verify_wait    (verify_wait),
                .iter_limit     (iter_limit),
                .set_step       (set_step),
                .reset_step     (reset_step),
                .set_max        (set_max),
                .reset_max      (reset_max),
                .load           (lane_load[l]),
                .ld_no_pulse    (stg_no_pulse),
                .ld_addr        (stg_addr),
                .ld_set_start   (amp_set),
                .ld_reset_start (amp_reset),
                .idle           (lane_idle[l]),
                .preq           (lane_preq[l]),
                .vreq           (lane_vreq[l]),
                .bank           (lane_bank[4*l +: 4]),
                .row            (lane_row[12*l +: 12]),
                .set_amp        (lane_set_amp[8*l +: 8]),
                .reset_amp      (lane_reset_amp[8*l +: 8]),
                .replay         (lane_replay[l]),
                .run_ok         (lane_run_ok[l]),
                .pgrant         (lane_pgrant[l]),
                .vgrant         (lane_vgrant[l]),
                .cancel         (lane_cancel[l]),
                .check_valid    (check_valid),
                .mask_empty     (mask_empty),
                .count_valid    (count_valid),
                .fail_count     (fail_count),
                .release_line   (lane_release[l]),
                .log_req        (log_req[l]),
                .log_entry      (log_entry[32*l +: 32]),
                .log_ack        (log_ack[l])
            );
        end
    endgenerate

    // Pulse beats and array read pin register
    wve_pulse_gather #(.NUM_LANES(LN)) u_gather (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .sel_lane    (sel_lane),
        .sel_beat    (sel_beat),
        .lane_target (lane_target),
        .lane_mask   (lane_mask),
        .arr_wdata   (arr_wdata),
        .arr_wen     (arr_wen),
        .arr_rdata   (arr_rdata),
        .rdata       (rdata)
    );

endmodule
