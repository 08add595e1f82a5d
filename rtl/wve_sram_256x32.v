// Line buffer and log SRAM, 256 x 32

module wve_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ce,
    input  wire        we,
    input  wire [3:0]  wmask,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] dout;
    reg         read_q;

    // Tie off port 1
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~ce),
        .web0   (~we),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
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
    always @(posedge clk) begin
        if (read_q)
            rdata <= dout;
    end

endmodule
