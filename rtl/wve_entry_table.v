// Line entry table

module wve_entry_table #(
    parameter NUM_LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // write lookup
    input  wire                 wr_lookup_valid,
    input  wire [15:0]          wr_lookup_addr,
    output wire                 wr_hit,
    output wire [5:0]           wr_hit_index,
    output wire                 wr_hit_open,
    output wire                 wr_hit_wait,
    output wire                 wr_free_valid,
    output wire [5:0]           wr_free_index,

    // write commands
    input  wire                 wr_claim,
    input  wire [5:0]           wr_claim_index,
    output wire                 wr_claim_ok,
    input  wire                 wr_alloc,
    input  wire [5:0]           wr_alloc_index,
    input  wire [15:0]          wr_alloc_addr,
    input  wire                 wr_fill_done,
    input  wire [5:0]           wr_fill_index,

    // read lookup
    input  wire                 rd_lookup_valid,
    input  wire [15:0]          rd_lookup_addr,
    output wire                 rd_hit,
    output wire [5:0]           rd_hit_index,
    input  wire                 fwd_done,
    input  wire [5:0]           fwd_done_index,
    output wire [63:0]          filling,

    // pre-read
    output wire                 pr_valid,
    output reg  [5:0]           pr_index,
    output reg  [15:0]          pr_addr,
    input  wire                 pr_grant,
    input  wire                 pr_ret_valid,
    input  wire [5:0]           pr_ret_index,
    input  wire                 pr_ret_beat,
    input  wire [7:0]           pr_ret_flips,

    // encoder pick
    output wire                 pick_valid,
    output reg  [5:0]           pick_index,
    output reg  [15:0]          pick_addr,
    output reg  [15:0]          pick_flips,
    input  wire                 pick_take,

    // lanes
    input  wire                 lane_load,
    input  wire [5:0]           lane_load_entry,
    input  wire [3:0]           lane_load_lane,
    input  wire [NUM_LANES-1:0] lane_release
);

    localparam [2:0] ST_FREE    = 3'd0;
    localparam [2:0] ST_NEW     = 3'd1;
    localparam [2:0] ST_PREREAD = 3'd2;
    localparam [2:0] ST_READY   = 3'd3;
    localparam [2:0] ST_PICKED  = 3'd4;
    localparam [2:0] ST_LANE    = 3'd5;
    localparam [2:0] ST_DONE    = 3'd6;

    integer i;

    // Per-entry fields, flattened for the lookups
    wire [2:0]  state [0:63];
    wire [15:0] addr  [0:63];
    wire [15:0] flips [0:63];
    wire [3:0]  fwd   [0:63];
    reg  [63:0] fill_q;
    wire [15:0] release_any = {{(16 - NUM_LANES){1'b0}}, lane_release};

    assign filling = fill_q;

    // Address compares
    reg [63:0] wr_match;
    reg [63:0] wr_open;
    reg [63:0] wr_wait;
    reg [63:0] unpicked;
    reg [63:0] rd_match;
    reg [63:0] free;
    reg [63:0] claim_bad;

    wire [63:0] claim_hot   = wr_claim ? (64'd1 << wr_claim_index) : 64'd0;
    wire [63:0] alloc_hot   = wr_alloc ? (64'd1 << wr_alloc_index) : 64'd0;
    wire [63:0] fill_hot    = wr_fill_done ? (64'd1 << wr_fill_index) : 64'd0;
    wire [63:0] fwd_hot     = fwd_done ? (64'd1 << fwd_done_index) : 64'd0;
    reg         pr_grant_q;
    reg  [5:0]  pr_grant_index;
    wire [63:0] pr_hot      = pr_grant_q ? (64'd1 << pr_grant_index) : 64'd0;
    wire [63:0] ret_hot     = pr_ret_valid ? (64'd1 << pr_ret_index) : 64'd0;
    wire [63:0] pick_hot    = pick_take ? (64'd1 << pick_index) : 64'd0;
    wire [63:0] load_hot    = lane_load ? (64'd1 << lane_load_entry) : 64'd0;

    always @(*) begin
        for (i = 0; i < 64; i = i + 1) begin
            unpicked[i]  = (state[i] == ST_NEW) | (state[i] == ST_PREREAD) | (state[i] == ST_READY);
            wr_match[i]  = (state[i] != ST_FREE) & (addr[i] == wr_lookup_addr);
            wr_open[i]   = wr_match[i] & unpicked[i] & ~pick_hot[i] & ~fill_q[i] & (fwd[i] == 4'd0);
            wr_wait[i]   = wr_match[i] & unpicked[i] & ~fill_q[i] & (fwd[i] != 4'd0);
            rd_match[i]  = rd_lookup_valid & (state[i] != ST_FREE) & (state[i] != ST_DONE) &
                           (addr[i] == rd_lookup_addr);
            free[i]      = state[i] == ST_FREE;
            claim_bad[i] = claim_hot[i] & ((fwd[i] != 4'd0) | rd_match[i]);
        end
    end

    assign wr_hit       = wr_lookup_valid & (|wr_match);
    assign wr_hit_index = encode(wr_match);
    assign wr_hit_open  = |wr_open;
    assign wr_hit_wait  = |wr_wait;
    assign wr_claim_ok  = ~|claim_bad;
    assign rd_hit       = |rd_match;
    assign rd_hit_index = encode(rd_match);

    // Lowest free entry, registered; it is not offered in the cycle after an allocation,
    // when it may still name the entry just taken
    // Entries are allocated, pre-read and picked in turn, by groups of eight from a pointer
    // each, so that lines move on close to their order of arrival
    reg  [2:0]  alloc_ptr;
    reg  [2:0]  pr_ptr;
    reg  [2:0]  pick_ptr;
    wire [2:0]  alloc_after = wr_alloc_index[5:3] + {2'd0, &wr_alloc_index[2:0]};
    wire [2:0]  pr_after    = pr_index[5:3] + {2'd0, &pr_index[2:0]};
    wire [2:0]  pick_after  = pick_index[5:3] + {2'd0, &pick_index[2:0]};
    wire [63:0] free_first = first_from(free, alloc_ptr);
    reg         free_valid_q;
    reg  [5:0]  free_index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_valid_q <= 1'b0;
            free_index_q <= 6'd0;
            alloc_ptr    <= 3'd0;
            pr_ptr       <= 3'd0;
            pick_ptr     <= 3'd0;
        end else begin
            free_valid_q <= |free & ~wr_alloc;
            free_index_q <= encode(free_first);
            if (wr_alloc)
                alloc_ptr <= alloc_after;
            if (pr_grant)
                pr_ptr <= pr_after;
            if (pick_take)
                pick_ptr <= pick_after;
        end
    end

    assign wr_free_valid = free_valid_q;
    assign wr_free_index = free_index_q;

    // Filling bits: set by an allocation or a claim that no read hit, cleared by the fill
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_q <= 64'd0;
        else
            fill_q <= (fill_q & ~fill_hot) | alloc_hot | (claim_hot & ~claim_bad);
    end

    // Entries
    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : g_entry
            reg  [2:0]  st;
            reg  [3:0]  lane_q;
            reg  [3:0]  fwd_q;
            reg  [15:0] addr_q;
            reg  [7:0]  flip0_q;
            reg  [7:0]  flip1_q;
            wire        gclk_addr, gclk_flip0, gclk_flip1;

            assign state[e] = st;
            assign addr[e]  = addr_q;
            assign flips[e] = {flip1_q, flip0_q};
            assign fwd[e]   = fwd_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    st     <= ST_FREE;
                    lane_q <= 4'd0;
                    fwd_q  <= 4'd0;
                end else begin
                    if (alloc_hot[e])
                        st <= ST_NEW;
                    else if (pr_hot[e])
                        st <= ST_PREREAD;
                    else if (ret_hot[e] & pr_ret_beat)
                        st <= ST_READY;
                    else if (pick_hot[e])
                        st <= ST_PICKED;
                    else if (load_hot[e])
                        st <= ST_LANE;
                    else if ((st == ST_LANE) & release_any[lane_q])
                        st <= ST_DONE;
                    else if ((st == ST_DONE) & (fwd_q == 4'd0))
                        st <= ST_FREE;

                    if (load_hot[e])
                        lane_q <= lane_load_lane;

                    if (rd_match[e] & ~fwd_hot[e])
                        fwd_q <= fwd_q + 4'd1;
                    else if (~rd_match[e] & fwd_hot[e])
                        fwd_q <= fwd_q - 4'd1;
                end
            end

            // Write the wide fields through their own clock gates
            wve_clock_gate u_cg_addr  (.clk(clk), .enable(alloc_hot[e]),                .scan_en(scan_en), .gclk(gclk_addr));
            wve_clock_gate u_cg_flip0 (.clk(clk), .enable(ret_hot[e] & ~pr_ret_beat),  .scan_en(scan_en), .gclk(gclk_flip0));
            wve_clock_gate u_cg_flip1 (.clk(clk), .enable(ret_hot[e] & pr_ret_beat),   .scan_en(scan_en), .gclk(gclk_flip1));

            always @(posedge gclk_addr)
                addr_q <= wr_alloc_addr;
            always @(posedge gclk_flip0)
                flip0_q <= pr_ret_flips;
            always @(posedge gclk_flip1)
                flip1_q <= pr_ret_flips;
        end
    endgenerate

    // Candidates, kept out of an entry being claimed by a write. A taken candidate is
    // dropped for one cycle, until its new state is in the registers.
    reg  [63:0] hold_off;
    reg  [63:0] pr_cand;
    reg  [63:0] pick_cand;

    always @(*) begin
        for (i = 0; i < 64; i = i + 1) begin
            hold_off[i]  = claim_hot[i] | fill_q[i];
            pr_cand[i]   = (state[i] == ST_NEW) & ~hold_off[i] & ~pr_hot[i];
            pick_cand[i] = (state[i] == ST_READY) & ~hold_off[i];
        end
    end

    wire [63:0] pr_first   = first_from(pr_cand, pr_ptr);
    wire [63:0] pick_first = first_from(pick_cand, pick_ptr);
    wire [5:0]  pr_next    = encode(pr_first);
    wire [5:0]  pick_next  = encode(pick_first);

    reg pr_valid_q;
    reg pick_valid_q;

    // A pre-read grant comes late in the cycle, so the state follows a cycle later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pr_valid_q   <= 1'b0;
            pick_valid_q <= 1'b0;
            pr_grant_q   <= 1'b0;
        end else begin
            pr_valid_q   <= |pr_cand;
            pick_valid_q <= |pick_cand & ~pick_take;
            pr_grant_q   <= pr_grant;
        end
    end

    always @(posedge clk)
        if (pr_grant)
            pr_grant_index <= pr_index;

    // Drop a candidate that a write claims or that was just granted
    assign pr_valid   = pr_valid_q & ~pr_grant_q & ~(wr_claim & (wr_claim_index == pr_index));
    assign pick_valid = pick_valid_q & ~(wr_claim & (wr_claim_index == pick_index));

    reg [15:0] pr_addr_next;
    reg [15:0] pick_addr_next;
    reg [15:0] pick_flips_next;

    always @(*) begin
        pr_addr_next    = 16'd0;
        pick_addr_next  = 16'd0;
        pick_flips_next = 16'd0;
        for (i = 0; i < 64; i = i + 1) begin
            pr_addr_next    = pr_addr_next    | ({16{pr_first[i]}} & addr[i]);
            pick_addr_next  = pick_addr_next  | ({16{pick_first[i]}} & addr[i]);
            pick_flips_next = pick_flips_next | ({16{pick_first[i]}} & flips[i]);
        end
    end

    always @(posedge clk) begin
        pr_index   <= pr_next;
        pr_addr    <= pr_addr_next;
        pick_index <= pick_next;
        pick_addr  <= pick_addr_next;
        pick_flips <= pick_flips_next;
    end

    // Lowest set bit, searched from the group of eight that holds the start index
    function [63:0] first_from;
        input [63:0] vector;
        input [2:0]  start;
        reg   [7:0]  group_any;
        reg   [7:0]  group_upper;
        reg   [7:0]  group_pick;
        reg   [7:0]  group_first;
        reg   [7:0]  inner;
        integer g, n;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                group_any[g]   = |vector[8*g +: 8];
                group_upper[g] = group_any[g] & (g >= start);
            end
            group_pick  = (|group_upper) ? group_upper : group_any;
            group_first = group_pick & ~(group_pick - 8'd1);
            for (g = 0; g < 8; g = g + 1) begin
                inner = vector[8*g +: 8] & ~(vector[8*g +: 8] - 8'd1);
                for (n = 0; n < 8; n = n + 1)
                    first_from[8*g + n] = group_first[g] & inner[n];
            end
        end
    endfunction

    // One-hot to index
    function [5:0] encode;
        input [63:0] onehot;
        integer n;
        begin
            encode = 6'd0;
            for (n = 0; n < 64; n = n + 1)
                if (onehot[n])
                    encode = encode | n[5:0];
        end
    endfunction

endmodule
