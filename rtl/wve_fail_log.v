// Fail log of exhausted lines

module wve_fail_log (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push_valid,
    input  wire [31:0] push_entry,
    output reg         logged,
    output reg         overflow,

    output reg  [8:0]  unread,
    output reg  [7:0]  read_index,
    input  wire        pop_valid,
    input  wire [8:0]  pop_count,

    input  wire        rd_valid,
    input  wire [7:0]  rd_index,
    output reg         rd_done,
    output wire [31:0] rd_data
);

    reg  [7:0]  write_index;
    reg         ram_ce;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [31:0] ram_wdata;
    reg         rd_busy;
    reg  [1:0]  rd_pipe;
    wire        ram_clk;

    // Push first, then a window read
    wire full      = unread[8];
    wire push_ok   = push_valid & ~full;
    wire rd_issue  = rd_valid & ~rd_busy & ~push_ok;
    wire [8:0] pop_step = (pop_count > unread) ? unread : pop_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 8'd0;
            read_index  <= 8'd0;
            unread      <= 9'd0;
            logged      <= 1'b0;
            overflow    <= 1'b0;
        end else begin
            logged   <= push_ok;
            overflow <= push_valid & full;
            if (push_ok)
                write_index <= write_index + 8'd1;
            if (pop_valid)
                read_index <= read_index + pop_step[7:0];
            unread <= unread + {8'd0, push_ok} - (pop_valid ? pop_step : 9'd0);
        end
    end

    // Macro input registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= push_ok | rd_issue;
            ram_we <= push_ok;
        end
    end

    wve_clock_gate u_ram_gate (
        .clk     (clk),
        .enable  (push_ok | rd_issue),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    always @(posedge ram_clk) begin
        ram_addr  <= push_ok ? write_index : rd_index;
        ram_wdata <= push_entry;
    end

    wve_sram_256x32 u_ram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .wmask   (4'hF),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (rd_data)
    );

    // Read tracking: issue in cycle t, data in t + 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_busy <= 1'b0;
            rd_pipe <= 2'd0;
            rd_done <= 1'b0;
        end else begin
            if (rd_issue)
                rd_busy <= 1'b1;
            else if (rd_done)
                rd_busy <= 1'b0;
            rd_pipe <= {rd_pipe[0], rd_issue};
            rd_done <= rd_pipe[1];
        end
    end

endmodule
