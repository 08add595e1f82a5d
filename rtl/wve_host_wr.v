// Bridge write port

module wve_host_wr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    // bridge write pins
    input  wire         br_wr_valid,
    input  wire         br_wr_last,
    input  wire [15:0]  br_wr_addr,
    input  wire [255:0] br_wr_data,
    output reg          br_wr_ready,

    // entry table
    output wire         lookup_valid,
    output wire [15:0]  lookup_addr,
    input  wire         et_hit,
    input  wire [5:0]   et_hit_index,
    input  wire         et_hit_open,
    input  wire         et_hit_wait,
    input  wire         et_free_valid,
    input  wire [5:0]   et_free_index,
    input  wire         et_claim_ok,
    output reg          claim,
    output reg  [5:0]   claim_index,
    output reg          alloc,
    output reg  [5:0]   alloc_index,
    output reg  [15:0]  alloc_addr,
    output reg          fill_done,
    output reg  [5:0]   fill_index,

    // host read port
    output wire         rd_block,

    // line buffer write
    output wire         lb_req,
    output wire [7:0]   lb_addr,
    output wire [255:0] lb_data,
    input  wire         lb_grant
);

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_CHECK = 3'd1;
    localparam [2:0] ST_BEAT0 = 3'd2;
    localparam [2:0] ST_BEAT1 = 3'd3;
    localparam [2:0] ST_WAIT1 = 3'd4;
    localparam [2:0] ST_TAKE1 = 3'd5;

    // Pin registers
    reg         valid_q;
    reg         ready_d;
    reg         last_q;
    reg [15:0]  addr_q;
    reg [255:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            ready_d <= 1'b0;
        end else begin
            valid_q <= br_wr_valid;
            ready_d <= br_wr_ready;
        end
    end

    // Data-side pin registers need no reset: they are read only with valid_q
    always @(posedge clk) begin
        last_q <= br_wr_last;
        addr_q <= br_wr_addr;
        data_q <= br_wr_data;
    end

    wire taken   = valid_q & ready_d;
    wire waiting = valid_q & ~ready_d;

    // Write buffer: three beats behind the pin register
    reg  [1:0]   buf_count;
    reg  [1:0]   buf_wr;
    reg  [1:0]   buf_rd;
    wire [255:0] buf_data [0:2];
    wire [5:0]   buf_entry [0:2];
    reg  [2:0]   buf_beat;

    reg  [5:0]   line_entry;
    reg          line_fresh;
    reg  [2:0]   state;

    wire buf_push = taken & ((state == ST_BEAT1) | (state == ST_WAIT1));
    wire buf_pop  = lb_grant;
    wire room     = buf_count <= 2'd1;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            wire         gclk_slot;
            reg  [255:0] data_slot;
            reg  [5:0]   entry_slot;

            assign buf_data[s]  = data_slot;
            assign buf_entry[s] = entry_slot;

            wve_clock_gate u_cg_slot (.clk(clk), .enable(buf_push & (buf_wr == s)), .scan_en(scan_en), .gclk(gclk_slot));

            always @(posedge gclk_slot) begin
                data_slot  <= data_q;
                entry_slot <= line_entry;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_count <= 2'd0;
            buf_wr    <= 2'd0;
            buf_rd    <= 2'd0;
            buf_beat  <= 3'd0;
        end else begin
            buf_count <= buf_count + {1'b0, buf_push} - {1'b0, buf_pop};
            if (buf_pop)
                buf_rd <= (buf_rd == 2'd2) ? 2'd0 : buf_rd + 2'd1;
            if (buf_push) begin
                buf_wr   <= (buf_wr == 2'd2) ? 2'd0 : buf_wr + 2'd1;
                buf_beat <= (buf_beat & ~(3'd1 << buf_wr)) | ({2'd0, last_q} << buf_wr);
            end
        end
    end

    // Select the oldest beat; the pointers only take the values 0 to 2
    reg [255:0] head_data;
    reg [5:0]   head_entry;
    reg         head_beat;

    always @(*) begin
        case (buf_rd)
            2'd1:    begin head_data = buf_data[1]; head_entry = buf_entry[1]; head_beat = buf_beat[1]; end
            2'd2:    begin head_data = buf_data[2]; head_entry = buf_entry[2]; head_beat = buf_beat[2]; end
            default: begin head_data = buf_data[0]; head_entry = buf_entry[0]; head_beat = buf_beat[0]; end
        endcase
    end

    assign lb_req  = buf_count != 2'd0;
    assign lb_addr = {head_entry, 1'b0, head_beat};
    assign lb_data = head_data;

    // Line sequencing. The entry is allocated or claimed in the cycle before br_wr_ready
    // rises, so the write is ordered at that edge.
    wire start     = (state == ST_IDLE) & enable & waiting & room;
    wire go_open   = start & et_hit & et_hit_open;
    wire go_fresh  = start & ~et_hit & et_free_valid;
    wire claim_bad = (state == ST_CHECK) & ~line_fresh & ~et_claim_ok;

    assign lookup_valid = start;
    assign lookup_addr  = addr_q;

    // Hold new reads while only pending reads keep the line out, so that they drain
    assign rd_block = (start & et_hit & et_hit_wait) | claim_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= ST_IDLE;
            line_fresh  <= 1'b0;
            br_wr_ready <= 1'b0;
            claim       <= 1'b0;
            alloc       <= 1'b0;
            fill_done   <= 1'b0;
        end else begin
            claim     <= 1'b0;
            alloc     <= 1'b0;
            fill_done <= buf_pop & head_beat;
            case (state)
                ST_IDLE: begin
                    if (go_open | go_fresh) begin
                        state      <= ST_CHECK;
                        line_fresh <= go_fresh;
                        claim      <= go_open;
                        alloc      <= go_fresh;
                    end
                end
                ST_CHECK: begin
                    if (claim_bad) begin
                        state <= ST_IDLE;
                    end else begin
                        state       <= ST_BEAT0;
                        br_wr_ready <= 1'b1;
                    end
                end
                ST_BEAT0: begin
                    state <= ST_BEAT1;
                end
                ST_BEAT1: begin
                    state       <= ST_WAIT1;
                    br_wr_ready <= 1'b0;
                end
                ST_WAIT1: begin
                    if (taken)
                        state <= ST_IDLE;
                    else if (waiting) begin
                        state       <= ST_TAKE1;
                        br_wr_ready <= 1'b1;
                    end
                end
                ST_TAKE1: begin
                    state       <= ST_WAIT1;
                    br_wr_ready <= 1'b0;
                end
                default: state <= ST_IDLE;
            endcase
        end
    end

    // Entry of the line in progress
    always @(posedge clk) begin
        if (go_open | go_fresh) begin
            line_entry  <= go_open ? et_hit_index : et_free_index;
            claim_index <= et_hit_index;
            alloc_index <= et_free_index;
            alloc_addr  <= addr_q;
        end
        if (buf_pop)
            fill_index <= head_entry;
    end

endmodule
