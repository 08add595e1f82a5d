// Region table of amplitude start values

module wve_region (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lookup_valid,
    input  wire [9:0]  lookup_region,
    output reg         lookup_rvalid,
    output wire [7:0]  lookup_set_start,
    output wire [7:0]  lookup_reset_start,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [9:0]  reg_index,
    input  wire [15:0] reg_wdata,
    output reg         reg_done,
    output wire [15:0] reg_rdata
);

    reg        ram_ce;
    reg        ram_we;
    reg  [9:0] ram_addr;
    reg  [7:0] ram_set_wdata;
    reg  [7:0] ram_reset_wdata;
    reg        reg_busy;
    reg  [1:0] lookup_pipe;
    reg  [1:0] reg_pipe;
    wire [7:0] set_rdata;
    wire [7:0] reset_rdata;
    wire       ram_clk;

    // Lookups first, the register port takes a free cycle
    wire reg_issue = reg_valid & ~reg_busy & ~lookup_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= lookup_valid | reg_issue;
            ram_we <= reg_issue & reg_write;
        end
    end

    wve_clock_gate u_ram_gate (
        .clk     (clk),
        .enable  (lookup_valid | reg_issue),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    always @(posedge ram_clk) begin
        ram_addr        <= lookup_valid ? lookup_region : reg_index;
        ram_set_wdata   <= reg_wdata[7:0];
        ram_reset_wdata <= reg_wdata[15:8];
    end

    // SET and RESET tables
    wve_sram_1024x8 u_set_ram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .wmask   (1'b1),
        .addr    (ram_addr),
        .wdata   (ram_set_wdata),
        .rdata   (set_rdata)
    );

    wve_sram_1024x8 u_reset_ram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .wmask   (1'b1),
        .addr    (ram_addr),
        .wdata   (ram_reset_wdata),
        .rdata   (reset_rdata)
    );

    assign lookup_set_start   = set_rdata;
    assign lookup_reset_start = reset_rdata;
    assign reg_rdata          = {reset_rdata, set_rdata};

    // Track both ports: request in cycle t, result in t + 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_pipe   <= 2'd0;
            lookup_rvalid <= 1'b0;
            reg_pipe      <= 2'd0;
            reg_done      <= 1'b0;
            reg_busy      <= 1'b0;
        end else begin
            lookup_pipe   <= {lookup_pipe[0], lookup_valid};
            lookup_rvalid <= lookup_pipe[1];
            reg_pipe      <= {reg_pipe[0], reg_issue};
            reg_done      <= reg_pipe[1];
            if (reg_issue)
                reg_busy <= 1'b1;
            else if (reg_done)
                reg_busy <= 1'b0;
        end
    end

endmodule
