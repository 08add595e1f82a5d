// Verify lane control

module wve_lane_ctrl #(
    parameter PULSE_TIME = 30
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // loop settings
    input  wire [7:0]  iter_period,
    input  wire [7:0]  verify_wait,
    input  wire [3:0]  iter_limit,
    input  wire [7:0]  set_step,
    input  wire [7:0]  reset_step,
    input  wire [7:0]  set_max,
    input  wire [7:0]  reset_max,

    // load from the staging register
    input  wire        load,
    input  wire        ld_no_pulse,
    input  wire [15:0] ld_addr,
    input  wire [7:0]  ld_set_start,
    input  wire [7:0]  ld_reset_start,
    output wire        idle,

    // scheduler
    output wire        preq,
    output wire        vreq,
    output wire [3:0]  bank,
    output wire [11:0] row,
    output wire [7:0]  set_amp,
    output wire [7:0]  reset_amp,
    output reg         replay,
    output wire        run_ok,
    input  wire        pgrant,
    input  wire        vgrant,
    input  wire        cancel,

    // lane datapath
    input  wire        check_valid,
    input  wire        mask_empty,
    input  wire        count_valid,
    input  wire [11:0] fail_count,

    // release and log
    output reg         release_line,
    output reg         log_req,
    output reg  [31:0] log_entry,
    input  wire        log_ack
);

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_NEXT  = 3'd1;
    localparam [2:0] ST_PREQ  = 3'd2;
    localparam [2:0] ST_RUN   = 3'd3;
    localparam [2:0] ST_VREQ  = 3'd4;
    localparam [2:0] ST_CHECK = 3'd5;
    localparam [2:0] ST_LOG   = 3'd6;

    reg [2:0]  state;
    reg [15:0] addr;
    reg [3:0]  iter;
    reg        iter_last;
    reg [7:0]  since_req;
    reg [8:0]  wait_count;
    reg [7:0]  pulse_left;
    reg [7:0]  set_q;
    reg [7:0]  reset_q;
    reg [7:0]  set_next_q;
    reg [7:0]  reset_next_q;

    // Loop decisions
    reg  period_q;
    wire period_ok   = ({1'b0, since_req} + 9'd1) >= {1'b0, iter_period};
    wire check_more  = (state == ST_CHECK) & check_valid & ~mask_empty & ~iter_last;
    wire check_done  = (state == ST_CHECK) & check_valid & mask_empty;
    wire check_fail  = (state == ST_CHECK) & check_valid & ~mask_empty & iter_last;
    wire check_now   = check_more & period_q;
    wire replay_now  = (state == ST_RUN) & cancel;

    // Request a replay in the cycle of the cancel; the cancelling read keeps it from a grant
    assign idle = state == ST_IDLE;
    assign preq = ((state == ST_PREQ) & ~pgrant) | check_now | replay_now;
    assign vreq = (state == ST_VREQ) & ~vgrant;

    // Request fields, from the registers of the line
    wire [7:0] ld_set   = (ld_set_start > set_max) ? set_max : ld_set_start;
    wire [7:0] ld_reset = (ld_reset_start > reset_max) ? reset_max : ld_reset_start;

    assign bank      = addr[3:0];
    assign row       = addr[15:4];
    assign set_amp   = set_q;
    assign reset_amp = reset_q;

    // Cancellable while the pulse is sure to be running when the cancel reaches the array:
    // the cancel must arrive within the array's pulse time and before the verify wait ends
    assign run_ok = (state == ST_RUN) & ~replay & (wait_count >= 9'd3) & (pulse_left != 8'd0);

    // Cycles in ST_RUN: VERIFY_WAIT + 1, and at least 3. The scheduler withdraws or cancels the pulse by its
    // stages until beat 1 leaves the output register, and that cancel reaches the lane in the cycle after its
    // second edge in ST_RUN, where the lane must still take it.
    wire [8:0] wait_load = (verify_wait < 8'd2) ? 9'd3 : {1'b0, verify_wait} + 9'd1;

    // Saturated next amplitudes
    wire [8:0] set_sum   = {1'b0, set_q} + {1'b0, set_step};
    wire [8:0] reset_sum = {1'b0, reset_q} + {1'b0, reset_step};

    always @(posedge clk) begin
        set_next_q   <= (set_sum > {1'b0, set_max}) ? set_max : set_sum[7:0];
        reset_next_q <= (reset_sum > {1'b0, reset_max}) ? reset_max : reset_sum[7:0];
    end

    // Lane state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ST_IDLE;
            replay       <= 1'b0;
            iter         <= 4'd0;
            iter_last    <= 1'b0;
            since_req    <= 8'd0;
            period_q     <= 1'b0;
            wait_count   <= 9'd0;
            pulse_left   <= 8'd0;
            release_line <= 1'b0;
            log_req      <= 1'b0;
        end else begin
            release_line <= 1'b0;
            // Count cycles since the request; period_q says the count has reached ITER_PERIOD
            if ((idle & load) | check_now | replay_now) begin
                since_req <= 8'd1;
                period_q  <= iter_period <= 8'd1;
            end else if ((state == ST_NEXT) & period_ok) begin
                since_req <= 8'd0;
                period_q  <= iter_period <= 8'd0;
            end else begin
                if (since_req != 8'hFF)
                    since_req <= since_req + 8'd1;
                period_q <= period_ok;
            end
            if (state == ST_RUN) begin
                wait_count <= wait_count - 9'd1;
                if (pulse_left != 8'd0)
                    pulse_left <= pulse_left - 8'd1;
            end
            case (state)
                ST_IDLE: begin
                    if (load) begin
                        iter      <= 4'd0;
                        iter_last <= iter_limit <= 4'd1;
                        replay    <= 1'b0;
                        if (ld_no_pulse)
                            release_line <= 1'b1;
                        else
                            state <= ST_PREQ;
                    end
                end
                ST_NEXT: begin
                    if (period_ok)
                        state <= ST_PREQ;
                end
                ST_PREQ: begin
                    if (pgrant) begin
                        state      <= ST_RUN;
                        wait_count <= wait_load;
                        pulse_left <= PULSE_TIME + 1;
                    end
                end
                ST_RUN: begin
                    if (cancel) begin
                        state  <= ST_PREQ;
                        replay <= 1'b1;
                    end else if (wait_count <= 9'd1) begin
                        state <= ST_VREQ;
                    end
                end
                ST_VREQ: begin
                    if (vgrant)
                        state <= ST_CHECK;
                end
                ST_CHECK: begin
                    if (check_done) begin
                        state        <= ST_IDLE;
                        release_line <= 1'b1;
                    end else if (check_fail) begin
                        state <= ST_LOG;
                    end else if (check_more) begin
                        iter      <= iter + 4'd1;
                        iter_last <= (iter + 4'd2) >= iter_limit;
                        replay    <= 1'b0;
                        state     <= period_q ? ST_PREQ : ST_NEXT;
                    end
                end
                ST_LOG: begin
                    if (count_valid)
                        log_req <= 1'b1;
                    if (log_req & log_ack) begin
                        log_req      <= 1'b0;
                        state        <= ST_IDLE;
                        release_line <= 1'b1;
                    end
                end
                default: state <= ST_IDLE;
            endcase
        end
    end

    // Line fields and log entry, behind clock gates opened by their load conditions
    wire gclk_fields, gclk_log;

    wve_clock_gate u_cg_fields (.clk(clk), .enable((idle & load) | check_more),       .scan_en(scan_en), .gclk(gclk_fields));
    wve_clock_gate u_cg_log    (.clk(clk), .enable((state == ST_LOG) & count_valid), .scan_en(scan_en), .gclk(gclk_log));

    always @(posedge gclk_fields) begin
        if (idle & load) begin
            addr    <= ld_addr;
            set_q   <= ld_set;
            reset_q <= ld_reset;
        end else begin
            set_q   <= set_next_q;
            reset_q <= reset_next_q;
        end
    end

    always @(posedge gclk_log)
        log_entry <= {fail_count, iter + 4'd1, addr};

endmodule
