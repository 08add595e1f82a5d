// Bridge read port

module wve_host_rd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    // bridge read pins
    input  wire         br_rd_valid,
    input  wire [15:0]  br_rd_addr,
    output reg          br_rd_ready,
    output reg          br_rsp_valid,
    output reg          br_rsp_last,
    output reg  [255:0] br_rsp_data,

    // ready holds
    input  wire         rd_block,
    input  wire         starve,

    // entry table
    output wire         lookup_valid,
    output wire [15:0]  lookup_addr,
    input  wire         et_hit,
    input  wire [5:0]   et_hit_index,
    input  wire [63:0]  filling,
    output reg          fwd_done,
    output reg  [5:0]   fwd_done_index,

    // line buffer forward reads
    output wire         lb_req,
    output wire [7:0]   lb_addr,
    input  wire         lb_grant,
    input  wire         lb_rsp_valid,
    input  wire [255:0] lb_rsp_data,

    // array reads
    output wire         hr_req,
    output wire [3:0]   hr_bank,
    output wire [11:0]  hr_row,
    input  wire         hr_grant,
    output reg  [15:0]  pend_banks,
    input  wire         ret_valid,
    input  wire         ret_beat,
    input  wire [263:0] ret_rdata
);

    integer i;

    // Pin registers
    reg        valid_q;
    reg        ready_d;
    reg [15:0] addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            ready_d <= 1'b0;
            addr_q  <= 16'd0;
        end else begin
            valid_q <= br_rd_valid;
            ready_d <= br_rd_ready;
            addr_q  <= br_rd_addr;
        end
    end

    wire taken = valid_q & ready_d;

    assign lookup_valid = taken;
    assign lookup_addr  = addr_q;

    // Read queue, in request order
    reg [15:0] q_addr  [0:7];
    reg [5:0]  q_entry [0:7];
    reg [7:0]  q_valid;
    reg [7:0]  q_hit;
    reg [7:0]  q_sent;
    reg [2:0]  head;
    reg [2:0]  tail;
    reg [2:0]  issue;
    reg [3:0]  count;

    wire head_hit = q_valid[head] & q_hit[head];

    // Forward of a hit at the head: two reads, then two beats out
    reg        fwd_active;
    reg        fwd_beat;
    reg        fwd_granted;
    reg        fwd_got0;
    reg [255:0] hold;
    reg        hold_send;

    wire fwd_start = head_hit & ~fwd_active & ~filling[q_entry[head]];
    wire fwd_last  = fwd_active & lb_rsp_valid & fwd_got0;

    assign lb_req  = fwd_active & ~fwd_granted;
    assign lb_addr = {q_entry[head], 1'b0, fwd_beat};

    // Miss lines, sent in queue order behind any hit; the request is registered from the
    // next state of the queue, so that the scheduler sees it early in the cycle
    reg        hr_req_q;
    reg [15:0] hr_addr_q;

    assign hr_req  = hr_req_q;
    assign hr_bank = hr_addr_q[3:0];
    assign hr_row  = hr_addr_q[15:4];

    wire miss_last = ret_valid & ret_beat;
    wire pop       = fwd_last | miss_last;

    always @(*) begin
        pend_banks = 16'd0;
        for (i = 0; i < 8; i = i + 1)
            if (q_valid[i] & ~q_hit[i] & ~q_sent[i])
                pend_banks[q_addr[i][3:0]] = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_valid     <= 8'd0;
            q_hit       <= 8'd0;
            q_sent      <= 8'd0;
            head        <= 3'd0;
            tail        <= 3'd0;
            issue       <= 3'd0;
            count       <= 4'd0;
            fwd_active  <= 1'b0;
            fwd_beat    <= 1'b0;
            fwd_granted <= 1'b0;
            fwd_got0    <= 1'b0;
            fwd_done    <= 1'b0;
        end else begin
            fwd_done <= 1'b0;
            if (taken) begin
                q_valid[tail] <= 1'b1;
                q_hit[tail]   <= et_hit;
                q_sent[tail]  <= 1'b0;
                tail          <= tail + 3'd1;
            end
            if (pop) begin
                q_valid[head] <= 1'b0;
                head          <= head + 3'd1;
            end
            count <= count + {3'd0, taken} - {3'd0, pop};

            if (hr_grant) begin
                q_sent[issue] <= 1'b1;
                issue         <= issue + 3'd1;
            end else if (fwd_last & (issue == head)) begin
                issue <= issue + 3'd1;
            end

            if (fwd_start) begin
                fwd_active  <= 1'b1;
                fwd_beat    <= 1'b0;
                fwd_granted <= 1'b0;
                fwd_got0    <= 1'b0;
            end else if (fwd_active) begin
                if (lb_grant) begin
                    fwd_beat    <= 1'b1;
                    fwd_granted <= fwd_beat;
                    if (fwd_beat)
                        fwd_done <= 1'b1;
                end
                if (lb_rsp_valid)
                    fwd_got0 <= 1'b1;
                if (fwd_last)
                    fwd_active <= 1'b0;
            end
        end
    end

    // Next state of the slot that the issue pointer will show
    wire [2:0] issue_next = (hr_grant | (fwd_last & (issue == head))) ? issue + 3'd1 : issue;
    wire       slot_new   = taken & (tail == issue_next);
    wire       next_valid = slot_new | (q_valid[issue_next] & ~(pop & (head == issue_next)));
    wire       next_hit   = slot_new ? et_hit : q_hit[issue_next];
    wire       next_sent  = ~slot_new & (q_sent[issue_next] | (hr_grant & (issue == issue_next)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hr_req_q <= 1'b0;
        else
            hr_req_q <= next_valid & ~next_hit & ~next_sent;
    end

    always @(posedge clk)
        hr_addr_q <= slot_new ? addr_q : q_addr[issue_next];

    // Queue slots load through a clock gate opened by a taken read
    wire gclk_queue;

    wve_clock_gate u_cg_queue (.clk(clk), .enable(taken), .scan_en(scan_en), .gclk(gclk_queue));

    always @(posedge gclk_queue) begin
        q_addr[tail]  <= addr_q;
        q_entry[tail] <= et_hit_index;
    end

    always @(posedge clk)
        if (fwd_active & lb_grant & fwd_beat)
            fwd_done_index <= q_entry[head];

    // Flip decode per word
    reg         dec_valid;
    reg         dec_last;
    reg [255:0] dec_data;
    integer     k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_last  <= 1'b0;
        end else begin
            dec_valid <= ret_valid;
            dec_last  <= ret_beat;
        end
    end

    // Decode only a returned beat, the one that dec_valid marks next
    wire gclk_decode;

    wve_clock_gate u_cg_decode (.clk(clk), .enable(ret_valid), .scan_en(scan_en), .gclk(gclk_decode));

    always @(posedge gclk_decode)
        for (k = 0; k < 8; k = k + 1)
            dec_data[32*k +: 32] <= ret_rdata[33*k +: 32] ^ {32{ret_rdata[33*k + 32]}};

    // Forwarded beats wait in the hold register so that the two go out back to back
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold_send <= 1'b0;
        else
            hold_send <= fwd_last;
    end

    wire gclk_hold;

    wve_clock_gate u_cg_hold (.clk(clk), .enable(fwd_active & lb_rsp_valid), .scan_en(scan_en), .gclk(gclk_hold));

    always @(posedge gclk_hold)
        hold <= lb_rsp_data;

    // Response pins
    wire rsp_load = dec_valid | fwd_last | hold_send;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            br_rsp_valid <= 1'b0;
            br_rsp_last  <= 1'b0;
        end else begin
            br_rsp_valid <= rsp_load;
            br_rsp_last  <= dec_valid ? dec_last : hold_send;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            br_rsp_data <= 256'd0;
        else if (rsp_load)
            br_rsp_data <= dec_valid ? dec_data : hold;
    end

    // Ready pin: leave room for the read in the port register and the one that may transfer now
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            br_rd_ready <= 1'b0;
        else
            br_rd_ready <= enable & ~rd_block & ~starve & ((count + {3'd0, taken} + {3'd0, br_rd_ready}) <= 4'd7);
    end

endmodule
