// Line buffer

module wve_lbuf #(
    parameter TAG_WIDTH = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 req_valid,
    input  wire                 req_write,
    input  wire [7:0]           req_addr,
    input  wire [7:0]           req_word_en,
    input  wire [255:0]         req_wdata,
    input  wire [TAG_WIDTH-1:0] req_tag,
    output reg                  rsp_valid,
    output wire [255:0]         rsp_data,
    output reg  [TAG_WIDTH-1:0] rsp_tag
);

    // Macro k holds word k of every beat
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_word
            reg        ce_q, we_q;
            reg [7:0]  addr_q;
            reg [31:0] wdata_q;
            wire       ce_next = req_valid & (~req_write | req_word_en[k]);
            wire       gclk_input;

            // Input register beside the macro
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ce_q <= 1'b0;
                    we_q <= 1'b0;
                end else begin
                    ce_q <= ce_next;
                    we_q <= req_write;
                end
            end

            // Load address and data only for an access of this macro
            wve_clock_gate u_cg_input (.clk(clk), .enable(ce_next), .scan_en(scan_en), .gclk(gclk_input));

            always @(posedge gclk_input) begin
                addr_q  <= req_addr;
                wdata_q <= req_wdata[32*k +: 32];
            end

            wve_sram_256x32 u_sram (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .ce      (ce_q),
                .we      (we_q),
                .wmask   (4'hf),
                .addr    (addr_q),
                .wdata   (wdata_q),
                .rdata   (rsp_data[32*k +: 32])
            );
        end
    endgenerate

    // Read valid and tag, in step with the macros
    reg                 read1, read2;
    reg [TAG_WIDTH-1:0] tag1, tag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1     <= 1'b0;
            read2     <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            read1     <= req_valid & ~req_write;
            read2     <= read1;
            rsp_valid <= read2;
        end
    end

    always @(posedge clk) begin
        tag1    <= req_tag;
        tag2    <= tag1;
        rsp_tag <= tag2;
    end

endmodule
