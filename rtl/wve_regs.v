// Control and status registers

module wve_regs #(
    parameter NUM_LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 req,
    input  wire                 req_write,
    input  wire [9:0]           req_addr,
    input  wire [31:0]          req_wdata,
    output reg                  ack,
    output reg  [31:0]          ack_rdata,
    output reg                  irq_level,

    output reg                  ctrl_enable,
    output reg  [7:0]           iter_period,
    output reg  [7:0]           verify_wait,
    output reg  [3:0]           iter_limit,
    output reg  [3:0]           set_weight,
    output reg  [3:0]           reset_weight,
    output reg  [7:0]           set_step,
    output reg  [7:0]           reset_step,
    output reg  [7:0]           set_max,
    output reg  [7:0]           reset_max,

    input  wire                 eq_valid,
    input  wire [7:0]           eq_flags,
    input  wire [NUM_LANES-1:0] line_release,

    input  wire                 log_logged,
    input  wire                 log_overflow,
    input  wire [8:0]           log_unread,
    input  wire [7:0]           log_read_index,
    output reg                  log_pop_valid,
    output wire [8:0]           log_pop_count,
    output reg                  log_rd_valid,
    output wire [7:0]           log_rd_index,
    input  wire                 log_rd_done,
    input  wire [31:0]          log_rd_data,

    output reg                  region_valid,
    output wire                 region_write,
    output reg  [9:0]           region_index,
    output wire [15:0]          region_wdata,
    input  wire                 region_done,
    input  wire [15:0]          region_rdata
);

    // Word offsets
    localparam [9:0] CTRL         = 10'h000;
    localparam [9:0] LOOP         = 10'h001;
    localparam [9:0] WEIGHTS      = 10'h002;
    localparam [9:0] AMP_STEP     = 10'h003;
    localparam [9:0] AMP_MAX      = 10'h004;
    localparam [9:0] STATUS       = 10'h005;
    localparam [9:0] EQCOUNT      = 10'h006;
    localparam [9:0] LOG_STATE    = 10'h007;
    localparam [9:0] LOG_POP      = 10'h008;
    localparam [9:0] LINES        = 10'h009;
    localparam [9:0] REGION_INDEX = 10'h00A;
    localparam [9:0] REGION_DATA  = 10'h00B;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] EXEC = 2'd1;
    localparam [1:0] MEM  = 2'd2;

    localparam RELEASE_WIDTH = $clog2(NUM_LANES + 1);

    wire        req_sync;
    reg  [1:0]  state;
    reg         dropped;
    reg         access_write;
    reg  [9:0]  access_addr;
    reg  [19:0] access_wdata;
    reg         irq_en_log;
    reg         irq_en_ovf;
    reg         status_logged;
    reg         status_overflow;
    reg  [31:0] eq_count;
    reg  [3:0]  eq_step;
    reg  [31:0] lines;
    reg  [RELEASE_WIDTH-1:0] release_step;
    reg  [31:0] read_value;
    reg  [3:0]  eq_sum;
    reg  [RELEASE_WIDTH-1:0] release_sum;
    integer     i;

    // Request synchronizer
    wve_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // Access sequencing
    wire start      = (state == IDLE) & req_sync & ~ack;
    wire exec       = state == EXEC;
    wire window     = access_addr[9:8] == 2'b01;
    wire region_acc = access_addr == REGION_DATA;
    wire mem_acc    = window & ~access_write | region_acc;
    wire mem_done   = (state == MEM) & (log_rd_done | region_done);
    wire reg_done   = exec & ~mem_acc;
    wire finish     = reg_done | mem_done;
    wire give_ack   = finish & req_sync & ~dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            dropped <= 1'b0;
            ack     <= 1'b0;
        end else begin
            case (state)
                IDLE:    if (start) state <= EXEC;
                EXEC:    state <= mem_acc ? MEM : IDLE;
                MEM:     if (mem_done) state <= IDLE;
                default: state <= IDLE;
            endcase

            // A request that falls during the access (hclk reset) gets no acknowledge.
            if (start)
                dropped <= 1'b0;
            else if (!req_sync)
                dropped <= 1'b1;

            if (give_ack)
                ack <= 1'b1;
            else if (!req_sync)
                ack <= 1'b0;
        end
    end

    // Capture the held request in clk
    wire access_clk;

    wve_clock_gate u_access_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= req_write;
        access_addr  <= req_addr;
        access_wdata <= req_wdata[19:0];
    end

    wire unused_wdata = |req_wdata[31:20];

    // Write strobes
    wire write_exec = exec & access_write;
    wire wr_ctrl    = write_exec & (access_addr == CTRL);
    wire wr_loop    = write_exec & (access_addr == LOOP);
    wire wr_weights = write_exec & (access_addr == WEIGHTS);
    wire wr_step    = write_exec & (access_addr == AMP_STEP);
    wire wr_max     = write_exec & (access_addr == AMP_MAX);
    wire wr_status  = write_exec & (access_addr == STATUS);
    wire wr_eqcount = write_exec & (access_addr == EQCOUNT);
    wire wr_pop     = write_exec & (access_addr == LOG_POP);
    wire wr_index   = write_exec & (access_addr == REGION_INDEX);

    // Configuration bank, one clock gate per register
    wire ctrl_clk;
    wire loop_clk;
    wire weights_clk;
    wire step_clk;
    wire max_clk;
    wire index_clk;

    wve_clock_gate u_ctrl_gate (
        .clk (clk), .enable (wr_ctrl), .scan_en (scan_en), .gclk (ctrl_clk)
    );
    wve_clock_gate u_loop_gate (
        .clk (clk), .enable (wr_loop), .scan_en (scan_en), .gclk (loop_clk)
    );
    wve_clock_gate u_weights_gate (
        .clk (clk), .enable (wr_weights), .scan_en (scan_en), .gclk (weights_clk)
    );
    wve_clock_gate u_step_gate (
        .clk (clk), .enable (wr_step), .scan_en (scan_en), .gclk (step_clk)
    );
    wve_clock_gate u_max_gate (
        .clk (clk), .enable (wr_max), .scan_en (scan_en), .gclk (max_clk)
    );
    wve_clock_gate u_index_gate (
        .clk (clk), .enable (wr_index), .scan_en (scan_en), .gclk (index_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b1;
            irq_en_log  <= 1'b0;
            irq_en_ovf  <= 1'b0;
        end else begin
            ctrl_enable <= access_wdata[0];
            irq_en_log  <= access_wdata[1];
            irq_en_ovf  <= access_wdata[2];
        end
    end

    // Store an iteration limit of 0 as 1
    always @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            iter_period <= 8'd46;
            verify_wait <= 8'd32;
            iter_limit  <= 4'd8;
        end else begin
            iter_period <= access_wdata[7:0];
            verify_wait <= access_wdata[15:8];
            iter_limit  <= (access_wdata[19:16] == 4'd0) ? 4'd1 : access_wdata[19:16];
        end
    end

    always @(posedge weights_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_weight   <= 4'd2;
            reset_weight <= 4'd3;
        end else begin
            set_weight   <= access_wdata[3:0];
            reset_weight <= access_wdata[11:8];
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_step   <= 8'd8;
            reset_step <= 8'd8;
        end else begin
            set_step   <= access_wdata[7:0];
            reset_step <= access_wdata[15:8];
        end
    end

    always @(posedge max_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_max   <= 8'd255;
            reset_max <= 8'd255;
        end else begin
            set_max   <= access_wdata[7:0];
            reset_max <= access_wdata[15:8];
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n)
            region_index <= 10'd0;
        else
            region_index <= access_wdata[9:0];
    end

    // Set in the clearing cycle wins over write 1 to clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_logged   <= 1'b0;
            status_overflow <= 1'b0;
            irq_level       <= 1'b0;
        end else begin
            status_logged   <= log_logged   | status_logged   & ~(wr_status & access_wdata[0]);
            status_overflow <= log_overflow | status_overflow & ~(wr_status & access_wdata[1]);
            irq_level       <= status_logged & irq_en_log | status_overflow & irq_en_ovf;
        end
    end

    // Count equal-cost words and released lines in two steps
    always @(*) begin
        eq_sum = 4'd0;
        for (i = 0; i < 8; i = i + 1)
            eq_sum = eq_sum + {3'd0, eq_flags[i]};
        release_sum = {RELEASE_WIDTH{1'b0}};
        for (i = 0; i < NUM_LANES; i = i + 1)
            release_sum = release_sum + {{(RELEASE_WIDTH-1){1'b0}}, line_release[i]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_step      <= 4'd0;
            release_step <= {RELEASE_WIDTH{1'b0}};
        end else begin
            eq_step      <= eq_valid ? eq_sum : 4'd0;
            release_step <= release_sum;
        end
    end

    wire        eq_clk;
    wire        lines_clk;
    wire [32:0] eq_next = {1'b0, eq_count} + {29'd0, eq_step};

    wve_clock_gate u_eq_gate (
        .clk (clk), .enable ((|eq_step) | wr_eqcount), .scan_en (scan_en), .gclk (eq_clk)
    );
    wve_clock_gate u_lines_gate (
        .clk (clk), .enable (|release_step), .scan_en (scan_en), .gclk (lines_clk)
    );

    // Clear wins over a count arriving in the same cycle
    always @(posedge eq_clk or negedge rst_n) begin
        if (!rst_n)
            eq_count <= 32'd0;
        else if (wr_eqcount)
            eq_count <= 32'd0;
        else
            eq_count <= eq_next[32] ? 32'hFFFF_FFFF : eq_next[31:0];
    end

    always @(posedge lines_clk or negedge rst_n) begin
        if (!rst_n)
            lines <= 32'd0;
        else
            lines <= lines + {{(32-RELEASE_WIDTH){1'b0}}, release_step};
    end

    // Fail log and region table requests
    assign log_pop_count = access_wdata[8:0];
    assign log_rd_index  = access_addr[7:0];
    assign region_write  = access_write;
    assign region_wdata  = access_wdata[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_pop_valid <= 1'b0;
            log_rd_valid  <= 1'b0;
            region_valid  <= 1'b0;
        end else begin
            log_pop_valid <= wr_pop;
            if (exec & window & ~access_write)
                log_rd_valid <= 1'b1;
            else if (log_rd_done)
                log_rd_valid <= 1'b0;
            if (exec & region_acc)
                region_valid <= 1'b1;
            else if (region_done)
                region_valid <= 1'b0;
        end
    end

    // Read data
    always @(*) begin
        case (access_addr)
            CTRL:         read_value = {29'd0, irq_en_ovf, irq_en_log, ctrl_enable};
            LOOP:         read_value = {12'd0, iter_limit, verify_wait, iter_period};
            WEIGHTS:      read_value = {20'd0, reset_weight, 4'd0, set_weight};
            AMP_STEP:     read_value = {16'd0, reset_step, set_step};
            AMP_MAX:      read_value = {16'd0, reset_max, set_max};
            STATUS:       read_value = {30'd0, status_overflow, status_logged};
            EQCOUNT:      read_value = eq_count;
            LOG_STATE:    read_value = {8'd0, log_read_index, 7'd0, log_unread};
            LINES:        read_value = lines;
            REGION_INDEX: read_value = {22'd0, region_index};
            default:      read_value = 32'd0;
        endcase
        if (state == MEM)
            read_value = window ? log_rd_data : {16'd0, region_rdata};
    end

    // Load the read data holding register only with the acknowledge of a read
    wire rdata_clk;

    wve_clock_gate u_rdata_gate (
        .clk (clk), .enable (give_ack & ~access_write), .scan_en (scan_en), .gclk (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        ack_rdata <= read_value;
    end

endmodule
