// Region table SRAM, 1024 x 8

module wve_sram_1024x8 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire        wmask,
    input  wire [9:0]  addr,
    input  wire [7:0]  wdata,
    output reg  [7:0]  rdata
);

    wire [7:0]  dout;
    reg         read_q;
    wire        macro_clk;
    wire        capture_clk;

    // Clock the macro only in the cycles that it is selected
    wve_clock_gate u_cg_macro (.clk(clk), .enable(ce), .scan_en(scan_en), .gclk(macro_clk));

    // Tie off port 1
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (macro_clk),
        .csb0   (~ce),
        .web0   (~we),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  ()
    );

    // Track a read taken by the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_q <= 1'b0;
        else
            read_q <= ce & ~we;
    end

    // Capture read data after the falling-edge read
    wve_clock_gate u_cg_capture (.clk(clk), .enable(read_q), .scan_en(scan_en), .gclk(capture_clk));

    always @(posedge capture_clk)
        rdata <= dout;

endmodule
