// Array command scheduler

module wve_sched #(
    parameter NUM_LANES = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    // array status pins
    input  wire [15:0]             arr_bank_busy,
    input  wire                    arr_rvalid,

    // array command pins
    output reg                     arr_cmd_valid,
    output reg  [1:0]              arr_cmd,
    output reg  [3:0]              arr_bank,
    output reg  [11:0]             arr_row,
    output reg                     arr_beat,
    output reg  [7:0]              arr_set_amp,
    output reg  [7:0]              arr_reset_amp,
    output reg                     arr_cancel,
    output reg  [3:0]              arr_cancel_bank,

    // pulse gather select
    output wire [NUM_LANES-1:0]    sel_lane,
    output wire                    sel_beat,

    // host read port register and lookup
    input  wire                    rd_reg_valid,
    input  wire [3:0]              rd_reg_bank,
    input  wire                    rd_miss,

    // host read lines
    input  wire                    hr_req,
    input  wire [3:0]              hr_bank,
    input  wire [11:0]             hr_row,
    output wire                    hr_grant,
    input  wire [15:0]             pend_banks,
    output reg                     starve,

    // pre-reads
    input  wire                    pr_valid,
    input  wire [5:0]              pr_index,
    input  wire [15:0]             pr_addr,
    output wire                    pr_grant,

    // lanes
    input  wire [NUM_LANES-1:0]    lane_preq,
    input  wire [NUM_LANES-1:0]    lane_lreq,
    input  wire [3:0]              load_bank,
    input  wire [NUM_LANES-1:0]    lane_vreq,
    input  wire [NUM_LANES*4-1:0]  lane_bank,
    input  wire [NUM_LANES*12-1:0] lane_row,
    input  wire [NUM_LANES*8-1:0]  lane_set_amp,
    input  wire [NUM_LANES*8-1:0]  lane_reset_amp,
    input  wire [NUM_LANES-1:0]    lane_replay,
    input  wire [NUM_LANES-1:0]    lane_run_ok,
    output reg  [NUM_LANES-1:0]    lane_pgrant,
    output reg  [NUM_LANES-1:0]    lane_vgrant,
    output reg  [NUM_LANES-1:0]    lane_cancel,

    // owner of the read beat in the rdata register
    output wire                    ret_host,
    output wire                    ret_pre,
    output wire [5:0]              ret_pre_index,
    output wire [NUM_LANES-1:0]    ret_vfy,
    output wire                    ret_beat
);

    localparam NR = NUM_LANES + 1;
    localparam K_STARVE = 3'd4;

    localparam [1:0] CMD_READ  = 2'b01;
    localparam [1:0] CMD_PULSE = 2'b10;

    localparam [1:0] KIND_HOST  = 2'd0;
    localparam [1:0] KIND_PRE   = 2'd1;
    localparam [1:0] KIND_VFY   = 2'd2;
    localparam [1:0] KIND_PULSE = 2'd3;

    integer i, j;

    // Status pin registers
    reg [15:0] busy_q;
    reg        rvalid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q   <= 16'd0;
            rvalid_q <= 1'b0;
        end else begin
            busy_q   <= arr_bank_busy;
            rvalid_q <= arr_rvalid;
        end
    end

    // Unit in flight: ph0 in the grant cycle, ph1 in the cycle after
    reg                 u_ph0;
    reg                 u_ph1;
    reg                 u_kill;
    reg  [1:0]          u_kind;
    reg  [NUM_LANES-1:0] u_lane;
    reg  [5:0]          u_index;
    reg  [3:0]          u_bank;
    reg  [11:0]         u_row;

    // Pulse beat 1 in the output register, then first cycle of the run
    reg                 p2_valid;
    reg  [NUM_LANES-1:0] p2_lane;
    reg  [3:0]          p2_bank;
    reg                 p3_valid;
    reg  [3:0]          p3_bank;

    wire u_pulse = u_kind == KIND_PULSE;

    // Fields of the lane that holds the unit, from its registers
    reg [3:0]  l_bank;
    reg [11:0] l_row;
    reg [7:0]  l_set;
    reg [7:0]  l_reset;

    always @(*) begin
        l_bank  = 4'd0;
        l_row   = 12'd0;
        l_set   = 8'd0;
        l_reset = 8'd0;
        for (i = 0; i < NUM_LANES; i = i + 1) begin
            if (u_lane[i]) begin
                l_bank  = l_bank  | lane_bank[4*i +: 4];
                l_row   = l_row   | lane_row[12*i +: 12];
                l_set   = l_set   | lane_set_amp[8*i +: 8];
                l_reset = l_reset | lane_reset_amp[8*i +: 8];
            end
        end
    end

    wire        u_of_lane = (u_kind == KIND_PULSE) | (u_kind == KIND_VFY);
    wire [3:0]  cur_bank  = u_of_lane ? l_bank : u_bank;
    wire [11:0] cur_row   = u_of_lane ? l_row : u_row;

    // Banks a new command may not use: busy, or a pulse whose busy is not yet seen
    reg [15:0] blocked;

    always @(*) begin
        blocked = busy_q;
        if ((u_ph0 | u_ph1) & u_pulse)
            blocked[cur_bank] = 1'b1;
        if (p2_valid)
            blocked[p2_bank] = 1'b1;
        if (p3_valid)
            blocked[p3_bank] = 1'b1;
    end

    // Banks with a registered host read (no pulse grant there)
    reg [15:0] read_held;

    always @(*) begin
        read_held = pend_banks;
        if (rd_reg_valid)
            read_held[rd_reg_bank] = 1'b1;
    end

    // Requesters other than host reads: lanes, then the pre-read
    reg [NR-1:0] nr_req;
    reg [NR-1:0] nr_elig;
    reg [NR-1:0] nr_refused;
    reg [1:0]    nr_pref [0:NR-1];

    // A lane in its load cycle requests with the staged line's bank
    wire load_ok = ~blocked[load_bank] & ~read_held[load_bank];

    always @(*) begin
        for (i = 0; i < NUM_LANES; i = i + 1) begin
            nr_req[i]     = lane_preq[i] | lane_lreq[i] | lane_vreq[i];
            nr_elig[i]    = (lane_preq[i] & ~blocked[lane_bank[4*i +: 4]] & ~read_held[lane_bank[4*i +: 4]]) |
                            (lane_lreq[i] & load_ok) |
                            (lane_vreq[i] & ~blocked[lane_bank[4*i +: 4]]);
            nr_refused[i] = lane_preq[i] & ~blocked[lane_bank[4*i +: 4]] & read_held[lane_bank[4*i +: 4]];
            nr_pref[i]    = lane_vreq[i] ? 2'd1 : 2'd2;
        end
        nr_req[NUM_LANES]     = pr_valid;
        nr_elig[NUM_LANES]    = pr_valid & ~blocked[pr_addr[3:0]];
        nr_refused[NUM_LANES] = 1'b0;
        nr_pref[NUM_LANES]    = 2'd0;
    end

    // Age order: waiting requesters by arrival, new ones by kind then index
    reg [NR-1:0] waiting;
    reg [NR-1:0] older_q [0:NR-1];
    reg [NR-1:0] older   [0:NR-1];

    always @(*) begin
        for (i = 0; i < NR; i = i + 1) begin
            for (j = 0; j < NR; j = j + 1) begin
                if (i == j)
                    older[i][j] = 1'b1;
                else if (waiting[i] & waiting[j])
                    older[i][j] = (i < j) ? older_q[i][j] : ~older_q[j][i];
                else if (waiting[i] | waiting[j])
                    older[i][j] = waiting[i];
                else if (nr_pref[i] != nr_pref[j])
                    older[i][j] = nr_pref[i] > nr_pref[j];
                else
                    older[i][j] = i < j;
            end
        end
    end

    reg [NR-1:0] nr_win;

    always @(*) begin
        for (i = 0; i < NR; i = i + 1) begin
            nr_win[i] = nr_elig[i];
            for (j = 0; j < NR; j = j + 1)
                if (~older[i][j] & nr_elig[j])
                    nr_win[i] = 1'b0;
        end
    end

    // Slot rule: a host-read line, then the oldest other request if one can go
    reg  owe_other;
    wire decide  = ~u_ph0;
    wire hr_elig = hr_req & ~blocked[hr_bank];
    wire any_nr  = |nr_elig;
    wire take_hr = decide & hr_elig & ~(owe_other & any_nr);
    wire take_nr = decide & ~take_hr & any_nr;

    wire [NR-1:0] nr_grant = take_nr ? nr_win : {NR{1'b0}};
    wire [NUM_LANES-1:0] lane_grant = nr_grant[NUM_LANES-1:0];
    wire [NUM_LANES-1:0] pgrant_now = lane_grant & (lane_preq | lane_lreq);
    wire [NUM_LANES-1:0] vgrant_now = lane_grant & lane_vreq;

    assign hr_grant = take_hr;
    assign pr_grant = nr_grant[NUM_LANES];

    // Cancel compare for the read in the port register
    reg [NUM_LANES-1:0] cancel_hit;
    reg [NUM_LANES-1:0] withdraw;
    reg [NUM_LANES-1:0] send_cancel;

    always @(*) begin
        for (i = 0; i < NUM_LANES; i = i + 1) begin
            cancel_hit[i]  = rd_reg_valid & rd_miss & ~lane_replay[i] &
                             (lane_bank[4*i +: 4] == rd_reg_bank);
            withdraw[i]    = cancel_hit[i] & ~lane_cancel[i] & u_pulse & u_lane[i] & (u_ph0 | (u_ph1 & ~u_kill));
            send_cancel[i] = cancel_hit[i] & ~lane_cancel[i] & ((u_pulse & u_lane[i] & u_ph1 & ~u_kill) |
                                              (p2_valid & p2_lane[i]) | lane_run_ok[i]);
        end
    end

    wire withdraw_any = |withdraw;

    // Next command beat
    wire beat_now   = u_ph0 | (u_ph1 & ~u_kill);
    wire cmd_send   = beat_now & ~(u_pulse & withdraw_any);
    wire [1:0] cmd_type = u_pulse ? CMD_PULSE : CMD_READ;

    assign sel_lane = pgrant_now | ((u_ph0 & u_pulse) ? u_lane : {NUM_LANES{1'b0}});
    assign sel_beat = u_ph0;

    // Grant and unit registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_ph0       <= 1'b0;
            u_ph1       <= 1'b0;
            u_kill      <= 1'b0;
            u_kind      <= KIND_HOST;
            u_lane      <= {NUM_LANES{1'b0}};
            p2_valid    <= 1'b0;
            p2_lane     <= {NUM_LANES{1'b0}};
            p3_valid    <= 1'b0;
            owe_other   <= 1'b0;
            lane_pgrant <= {NUM_LANES{1'b0}};
            lane_vgrant <= {NUM_LANES{1'b0}};
            lane_cancel <= {NUM_LANES{1'b0}};
        end else begin
            u_ph0       <= take_hr | take_nr;
            u_ph1       <= u_ph0;
            u_kill      <= u_ph0 & u_pulse & withdraw_any;
            p2_valid    <= u_ph1 & u_pulse & ~u_kill & ~withdraw_any;
            p2_lane     <= u_lane;
            p3_valid    <= p2_valid;
            lane_pgrant <= pgrant_now;
            lane_vgrant <= vgrant_now;
            lane_cancel <= withdraw | send_cancel;
            if (take_hr)
                owe_other <= 1'b1;
            else if (take_nr)
                owe_other <= 1'b0;
            if (take_hr) begin
                u_kind <= KIND_HOST;
                u_lane <= {NUM_LANES{1'b0}};
            end else if (take_nr) begin
                u_kind <= nr_grant[NUM_LANES] ? KIND_PRE : (|pgrant_now) ? KIND_PULSE : KIND_VFY;
                u_lane <= lane_grant;
            end
        end
    end

    // Host-read and pre-read fields, loaded at each decision; lane units read their lane
    always @(posedge clk) begin
        if (decide) begin
            u_bank  <= take_hr ? hr_bank : pr_addr[3:0];
            u_row   <= take_hr ? hr_row : pr_addr[15:4];
            u_index <= pr_index;
        end
        p2_bank <= cur_bank;
        p3_bank <= p2_bank;
    end

    // Arrival order of waiting requesters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= {NR{1'b0}};
            for (i = 0; i < NR; i = i + 1)
                older_q[i] <= {NR{1'b0}};
        end else begin
            waiting <= nr_req & ~nr_grant;
            for (i = 0; i < NR; i = i + 1)
                older_q[i] <= older[i];
        end
    end

    // Starvation count per lane
    reg [2:0] refuse_count [0:NUM_LANES-1];
    reg       starve_any;

    always @(*) begin
        starve_any = 1'b0;
        for (i = 0; i < NUM_LANES; i = i + 1)
            if (refuse_count[i] >= K_STARVE)
                starve_any = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < NUM_LANES; i = i + 1)
                refuse_count[i] <= 3'd0;
            starve <= 1'b0;
        end else begin
            for (i = 0; i < NUM_LANES; i = i + 1) begin
                if (pgrant_now[i] | ~lane_preq[i])
                    refuse_count[i] <= 3'd0;
                else if (decide & nr_refused[i] & (refuse_count[i] < K_STARVE))
                    refuse_count[i] <= refuse_count[i] + 3'd1;
            end
            starve <= starve_any;
        end
    end

    // Command output registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arr_cmd_valid <= 1'b0;
            arr_cmd       <= CMD_READ;
            arr_beat      <= 1'b0;
            arr_cancel    <= 1'b0;
        end else begin
            arr_cmd_valid <= cmd_send;
            if (beat_now) begin
                arr_cmd  <= cmd_type;
                arr_beat <= u_ph1;
            end
            arr_cancel <= |send_cancel;
        end
    end

    // Wide command fields keep their last value between commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arr_bank        <= 4'd0;
            arr_row         <= 12'd0;
            arr_set_amp     <= 8'd0;
            arr_reset_amp   <= 8'd0;
            arr_cancel_bank <= 4'd0;
        end else begin
            if (beat_now) begin
                arr_bank <= cur_bank;
                arr_row  <= cur_row;
            end
            if (beat_now & u_pulse) begin
                arr_set_amp   <= l_set;
                arr_reset_amp <= l_reset;
            end
            if (|send_cancel)
                arr_cancel_bank <= rd_reg_bank;
        end
    end

    // Read return owners, in command order; the head is kept in a register of its own
    reg  [8:0] tag_mem [0:15];
    reg  [3:0] tag_wr;
    reg  [3:0] tag_rd;
    reg  [8:0] tag_head;

    wire       tag_push = cmd_send & ~u_pulse;
    wire [5:0] tag_who  = (u_kind == KIND_PRE) ? u_index : {2'd0, lane_index(u_lane)};
    wire [8:0] tag_in   = {u_ph1, u_kind, tag_who};
    wire [3:0] rd_next  = tag_rd + {3'd0, rvalid_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_wr   <= 4'd0;
            tag_rd   <= 4'd0;
            tag_head <= 9'd0;
        end else begin
            if (tag_push)
                tag_wr <= tag_wr + 4'd1;
            tag_rd   <= rd_next;
            tag_head <= (tag_push & (tag_wr == rd_next)) ? tag_in : tag_mem[rd_next];
        end
    end

    wire gclk_tags;

    wve_clock_gate u_cg_tags (.clk(clk), .enable(tag_push), .scan_en(scan_en), .gclk(gclk_tags));

    always @(posedge gclk_tags)
        tag_mem[tag_wr] <= tag_in;

    assign ret_host      = rvalid_q & (tag_head[7:6] == KIND_HOST);
    assign ret_pre       = rvalid_q & (tag_head[7:6] == KIND_PRE);
    assign ret_pre_index = tag_head[5:0];
    assign ret_beat      = tag_head[8];

    genvar l;
    generate
        for (l = 0; l < NUM_LANES; l = l + 1) begin : g_ret
            assign ret_vfy[l] = rvalid_q & (tag_head[7:6] == KIND_VFY) & (tag_head[3:0] == l);
        end
    endgenerate

    // One-hot lane to index
    function [3:0] lane_index;
        input [NUM_LANES-1:0] onehot;
        integer n;
        begin
            lane_index = 4'd0;
            for (n = 0; n < NUM_LANES; n = n + 1)
                if (onehot[n])
                    lane_index = lane_index | n[3:0];
        end
    endfunction

endmodule
