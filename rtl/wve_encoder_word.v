// Encoder word column

module wve_encoder_word (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  ws,
    input  wire [3:0]  wr,
    input  wire        load_new,
    input  wire        load_old,
    input  wire [31:0] in_new,
    input  wire [31:0] in_old,
    input  wire        in_old_flip,
    input  wire        load_s2,
    input  wire        load_s3,
    input  wire        load_s4,
    input  wire        load_s5,
    input  wire        write_beat0,
    input  wire        write_beat1,
    output wire        eq,
    output wire [65:0] stg_target,
    output wire [65:0] stg_mask,
    output wire [1:0]  stg_any
);

    // Count ones in 16 bits
    function [4:0] count16;
        input [15:0] v;
        integer i;
        begin
            count16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                count16 = count16 + {4'd0, v[i]};
        end
    endfunction

    wire gclk_new, gclk_old, gclk_s2, gclk_s3, gclk_s4, gclk_s5, gclk_b0, gclk_b1;

    wve_clock_gate u_cg_new (.clk(clk), .enable(load_new),    .scan_en(scan_en), .gclk(gclk_new));
    wve_clock_gate u_cg_old (.clk(clk), .enable(load_old),    .scan_en(scan_en), .gclk(gclk_old));
    wve_clock_gate u_cg_s2  (.clk(clk), .enable(load_s2),     .scan_en(scan_en), .gclk(gclk_s2));
    wve_clock_gate u_cg_s3  (.clk(clk), .enable(load_s3),     .scan_en(scan_en), .gclk(gclk_s3));
    wve_clock_gate u_cg_s4  (.clk(clk), .enable(load_s4),     .scan_en(scan_en), .gclk(gclk_s4));
    wve_clock_gate u_cg_s5  (.clk(clk), .enable(load_s5),     .scan_en(scan_en), .gclk(gclk_s5));
    wve_clock_gate u_cg_b0  (.clk(clk), .enable(write_beat0), .scan_en(scan_en), .gclk(gclk_b0));
    wve_clock_gate u_cg_b1  (.clk(clk), .enable(write_beat1), .scan_en(scan_en), .gclk(gclk_b1));

    // Weights, local copy
    reg [3:0] ws_q, wr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ws_q <= 4'd0;
            wr_q <= 4'd0;
        end else begin
            ws_q <= ws;
            wr_q <= wr;
        end
    end

    // Stage 1: capture
    reg [31:0] new1, old1;
    reg        flip1;

    always @(posedge gclk_new)
        new1 <= in_new;

    always @(posedge gclk_old) begin
        old1  <= in_old;
        flip1 <= in_old_flip;
    end

    // Stage 2: half counts
    reg [4:0]  set_lo2, set_hi2, rst_lo2, rst_hi2, zero_lo2, zero_hi2;
    reg [31:0] new2, diff2;
    reg        flip2;

    wire [31:0] set1 = ~old1 & new1;
    wire [31:0] rst1 = old1 & ~new1;

    always @(posedge gclk_s2) begin
        set_lo2  <= count16(set1[15:0]);
        set_hi2  <= count16(set1[31:16]);
        rst_lo2  <= count16(rst1[15:0]);
        rst_hi2  <= count16(rst1[31:16]);
        zero_lo2 <= count16(~old1[15:0]);
        zero_hi2 <= count16(~old1[31:16]);
        new2     <= new1;
        diff2    <= new1 ^ old1;
        flip2    <= flip1;
    end

    // Stage 3: sums
    reg [5:0]  set3, rst3, set_inv3, rst_inv3;
    reg [31:0] new3, diff3;
    reg        flip3;

    always @(posedge gclk_s3) begin
        set3     <= {1'b0, set_lo2} + {1'b0, set_hi2};
        rst3     <= {1'b0, rst_lo2} + {1'b0, rst_hi2};
        set_inv3 <= {1'b0, zero_lo2} + {1'b0, zero_hi2} - {1'b0, set_lo2} - {1'b0, set_hi2};
        rst_inv3 <= 6'd32 - {1'b0, zero_lo2} - {1'b0, zero_hi2} - {1'b0, rst_lo2} - {1'b0, rst_hi2};
        new3     <= new2;
        diff3    <= diff2;
        flip3    <= flip2;
    end

    // Stage 4: weighted costs
    reg [8:0]  cost0_4, cost1_4;
    reg [31:0] new4, diff4;
    reg        flip4;

    always @(posedge gclk_s4) begin
        cost0_4 <= ws_q * set3 + wr_q * rst3 + (flip3 ? {5'd0, wr_q} : 9'd0);
        cost1_4 <= ws_q * set_inv3 + wr_q * rst_inv3 + (flip3 ? 9'd0 : {5'd0, ws_q});
        new4    <= new3;
        diff4   <= diff3;
        flip4   <= flip3;
    end

    // Stage 5: compare and select
    reg        eq5;
    reg [32:0] target5, mask5;

    wire inv4 = cost1_4 < cost0_4;

    always @(posedge gclk_s5) begin
        eq5     <= cost1_4 == cost0_4;
        target5 <= {inv4, inv4 ? ~new4 : new4};
        mask5   <= {inv4 ^ flip4, inv4 ? ~diff4 : diff4};
    end

    assign eq = eq5;

    // Staging register, one slot per beat
    reg [32:0] target_b0, target_b1, mask_b0, mask_b1;
    reg        any_b0, any_b1;

    always @(posedge gclk_b0) begin
        target_b0 <= target5;
        mask_b0   <= mask5;
        any_b0    <= |mask5;
    end

    always @(posedge gclk_b1) begin
        target_b1 <= target5;
        mask_b1   <= mask5;
        any_b1    <= |mask5;
    end

    assign stg_target = {target_b1, target_b0};
    assign stg_mask   = {mask_b1, mask_b0};
    assign stg_any    = {any_b1, any_b0};

endmodule
