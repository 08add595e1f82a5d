// Verify lane datapath

module wve_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire [527:0] ld_target,
    input  wire [527:0] ld_mask,
    input  wire         vfy_valid,
    input  wire         vfy_beat,
    input  wire [263:0] vfy_rdata,
    output wire [527:0] target,
    output wire [527:0] mask,
    output reg          check_valid,
    output reg          mask_empty,
    output reg          count_valid,
    output reg  [11:0]  fail_count
);

    // Count ones in up to 17 bits
    function [4:0] count17;
        input [16:0] v;
        integer i;
        begin
            count17 = 5'd0;
            for (i = 0; i < 17; i = i + 1)
                count17 = count17 + {4'd0, v[i]};
        end
    endfunction

    wire verify0 = vfy_valid & ~vfy_beat;
    wire verify1 = vfy_valid & vfy_beat;

    // Target and mask, clock-gated per word column
    wire [15:0] any_next;
    wire [79:0] lo_next, hi_next;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_col
            wire gclk_target, gclk_mask0, gclk_mask1;
            reg [32:0] target0, target1, mask0, mask1;

            wve_clock_gate u_cg_target (.clk(clk), .enable(load),           .scan_en(scan_en), .gclk(gclk_target));
            wve_clock_gate u_cg_mask0  (.clk(clk), .enable(load | verify0), .scan_en(scan_en), .gclk(gclk_mask0));
            wve_clock_gate u_cg_mask1  (.clk(clk), .enable(load | verify1), .scan_en(scan_en), .gclk(gclk_mask1));

            always @(posedge gclk_target) begin
                target0 <= ld_target[33*w +: 33];
                target1 <= ld_target[264 + 33*w +: 33];
            end

            // Keep only cells that still read wrong
            always @(posedge gclk_mask0)
                mask0 <= load ? ld_mask[33*w +: 33] : mask0 & (vfy_rdata[33*w +: 33] ^ target0);

            always @(posedge gclk_mask1)
                mask1 <= load ? ld_mask[264 + 33*w +: 33] : mask1 & (vfy_rdata[33*w +: 33] ^ target1);

            assign target[33*w +: 33]       = target0;
            assign target[264 + 33*w +: 33] = target1;
            assign mask[33*w +: 33]         = mask0;
            assign mask[264 + 33*w +: 33]   = mask1;

            // Word flags and half counts, beat b word w at index 8b + w
            assign any_next[w]              = |mask0;
            assign any_next[8 + w]          = |mask1;
            assign lo_next[5*w +: 5]        = count17({1'b0, mask0[15:0]});
            assign hi_next[5*w +: 5]        = count17(mask0[32:16]);
            assign lo_next[40 + 5*w +: 5]   = count17({1'b0, mask1[15:0]});
            assign hi_next[40 + 5*w +: 5]   = count17(mask1[32:16]);
        end
    endgenerate

    // Fail count pipeline, one clock gate per stage, each opened by the stage's check_pipe bit
    reg  [4:0]  check_pipe;
    wire        gclk_flags, gclk_columns, gclk_quarters, gclk_halves;

    wve_clock_gate u_cg_flags    (.clk(clk), .enable(check_pipe[0]), .scan_en(scan_en), .gclk(gclk_flags));
    wve_clock_gate u_cg_columns  (.clk(clk), .enable(check_pipe[1]), .scan_en(scan_en), .gclk(gclk_columns));
    wve_clock_gate u_cg_quarters (.clk(clk), .enable(check_pipe[2]), .scan_en(scan_en), .gclk(gclk_quarters));
    wve_clock_gate u_cg_halves   (.clk(clk), .enable(check_pipe[3]), .scan_en(scan_en), .gclk(gclk_halves));

    reg [15:0] word_any;
    reg [79:0] half_lo, half_hi;

    always @(posedge gclk_flags) begin
        word_any <= any_next;
        half_lo  <= lo_next;
        half_hi  <= hi_next;
    end

    // Column sums, 2 words each
    reg [55:0] column_count;
    integer c;

    always @(posedge gclk_columns) begin
        for (c = 0; c < 8; c = c + 1)
            column_count[7*c +: 7] <= {2'd0, half_lo[5*c +: 5]} + {2'd0, half_hi[5*c +: 5]} +
                                      {2'd0, half_lo[40 + 5*c +: 5]} + {2'd0, half_hi[40 + 5*c +: 5]};
    end

    // Reduce across the columns
    reg [31:0] quarter_count;
    reg [17:0] half_count;

    always @(posedge gclk_quarters) begin
        for (c = 0; c < 4; c = c + 1)
            quarter_count[8*c +: 8] <= {1'b0, column_count[14*c +: 7]} + {1'b0, column_count[14*c + 7 +: 7]};
    end

    always @(posedge gclk_halves) begin
        for (c = 0; c < 2; c = c + 1)
            half_count[9*c +: 9] <= {1'b0, quarter_count[16*c +: 8]} + {1'b0, quarter_count[16*c + 8 +: 8]};
    end

    // Empty flag and count, held from one beat-1 compare to the next
    // A mask holds at most 528 ones, so the 4095 saturation never acts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_pipe  <= 5'd0;
            check_valid <= 1'b0;
            count_valid <= 1'b0;
            mask_empty  <= 1'b0;
            fail_count  <= 12'd0;
        end else begin
            check_pipe  <= {check_pipe[3:0], verify1 & ~load};
            check_valid <= check_pipe[1];
            count_valid <= check_pipe[4];
            if (check_pipe[1])
                mask_empty <= ~|word_any;
            if (check_pipe[4])
                fail_count <= {2'd0, {1'b0, half_count[8:0]} + {1'b0, half_count[17:9]}};
        end
    end

endmodule
